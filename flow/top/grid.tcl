# spine: rails joined straight to M7 straps of VDD and VSS; M8 carries VDD and VSS over
# the spine, and M9 all three nets over the whole die, so VSS is one mesh and every pad
# has straps of its own net beneath it
set all_nets [list $power_net $lane_power_net $ground_net]
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M7 -width $m7_strap_width -pitch $m7_strap_pitch -offset [expr {$m7_strap_pitch / 4}] \
  -nets [list $power_net $ground_net]
add_pdn_stripe -grid top -layer M8 -width $m8_strap_width -spacing [expr {$m8_strap_pitch / 2 - $m8_strap_width}] -pitch $m8_strap_pitch -offset [expr {$m8_strap_pitch / 4}] \
  -nets [list $power_net $ground_net] -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width $m9_strap_width -spacing [expr {$m9_strap_pitch / 3 - $m9_strap_width}] -pitch $m9_strap_pitch -offset $m9_strap_offset \
  -nets $all_nets -extend_to_boundary
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# lanes: M7 straps of VDD_LANE and VSS across the lanes' M6 pins, and M8 straps of the
# same two nets, which take the place of the spine's M8 over the lanes
define_pdn_grid -name lanes -macro -cells {^pme_lane$} -voltage_domains CORE -grid_over_boundary \
  -halo [list $lane_grid_reach 0 $lane_grid_reach 0]
add_pdn_stripe -grid lanes -layer M7 -width $m7_strap_width -pitch $lane_m7_strap_pitch -offset [expr {$lane_m7_strap_pitch / 4}] \
  -nets [list $lane_power_net $ground_net]
add_pdn_stripe -grid lanes -layer M8 -width $m8_strap_width -spacing [expr {$m8_strap_pitch / 2 - $m8_strap_width}] -pitch $m8_strap_pitch -offset [expr {$m8_strap_pitch / 4}] \
  -nets [list $lane_power_net $ground_net]
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid lanes -layers {M7 M8}
add_pdn_connect -grid lanes -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# buffers: M5 and M6 straps across their M4 supply pins, up to the top's M7
define_pdn_grid -name buffers -macro -cells {^fakeram_256x(128|64)$} -voltage_domains CORE -halo 1.0
add_pdn_stripe -grid buffers -layer M5 -width $macro_strap_width -pitch $macro_strap_pitch -offset [expr {$macro_strap_pitch / 4}] \
  -nets [list $power_net $ground_net]
add_pdn_stripe -grid buffers -layer M6 -width $macro_m6_width -pitch $macro_m6_pitch -offset [expr {$macro_m6_pitch / 4}] \
  -nets [list $power_net $ground_net]
add_pdn_connect -grid buffers -layers {M4 M5}
add_pdn_connect -grid buffers -layers {M5 M6}
add_pdn_connect -grid buffers -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

pdngen

# the last M7 strap lies at the east edge, where its via stacks down to the rails would
# land M4 pads 11 nm from the M4 port pins (M4.S.2 asks 40), so every stack with a pad
# on a signal port pin's layer within the clearance of that pin is taken out whole, with
# the pads pdngen draws for its vias; the rails keep the stacks of the straps further in
set gap [dbu $port_pin_clearance]
set keepouts {}
foreach bterm [[block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend keepouts [list [[$box getTechLayer] getName] [expr {[$box xMin] - $gap}] [expr {[$box yMin] - $gap}] \
        [expr {[$box xMax] + $gap}] [expr {[$box yMax] + $gap}]]
    }
  }
}
proc box_center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
# a stack is known by its net and centre; it is near a pin where one of its vias has a
# pad on the pin's layer within the clearance
set stacks {}
foreach net_name $all_nets {
  foreach swire [[[block] findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set via [$sbox getTechVia]
      if {$via eq "NULL"} {
        set via [$sbox getBlockVia]
      }
      set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      set box [$sbox getBox]
      foreach keepout $keepouts {
        lassign $keepout layer x0 y0 x1 y1
        if {$layer in $layers && [$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
          dict set stacks [list $net_name {*}[box_center $box]] 1
          break
        }
      }
    }
  }
}
set removed 0
foreach net_name $all_nets {
  foreach swire [[[block] findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [$sbox getWireShapeType] ne "DRCFILL"} {
        continue
      }
      if {[dict exists $stacks [list $net_name {*}[box_center [$sbox getBox]]]]} {
        odb::dbSBox_destroy $sbox
        incr removed
      }
    }
  }
}
puts "grid: [dict size $stacks] via stacks beside port pins taken out, $removed vias and pads"

# the lane grids end short of the lane edges, so each M8 strap of a west lane is carried
# across the channel to its twin on the east lane, which keeps VDD_LANE in one piece
set m8 [[ord::get_db_tech] findLayer M8]
set lanes [instances_of pme_lane]
set channel_x0 [tcl::mathfunc::min {*}[lmap lane $lanes { [$lane getBBox] xMax }]]
set channel_x1 [tcl::mathfunc::max {*}[lmap lane $lanes { [$lane getBBox] xMin }]]
foreach net_name [list $lane_power_net $ground_net] {
  set net [[block] findNet $net_name]
  set rows {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m8} {
        dict lappend rows [list [$box yMin] [$box yMax]] [list [$box xMin] [$box xMax]]
      }
    }
  }
  set bridge [odb::dbSWire_create $net ROUTED]
  set count 0
  dict for {span pieces} $rows {
    lassign $span y0 y1
    set west {}
    set east {}
    foreach piece $pieces {
      lassign $piece x0 x1
      if {$x1 <= $channel_x0} {
        lappend west $x1
      } elseif {$x0 >= $channel_x1} {
        lappend east $x0
      }
    }
    if {[llength $west] > 0 && [llength $east] > 0} {
      odb::dbSBox_create $bridge $m8 [tcl::mathfunc::max {*}$west] $y0 [tcl::mathfunc::min {*}$east] $y1 STRIPE
      incr count
    }
  }
  puts "grid: $count M8 bridges of $net_name across the channel"
}
