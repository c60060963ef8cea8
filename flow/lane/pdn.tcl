source flow/common/platform.tcl
source flow/common/load.tcl
source flow/lane/settings.tcl

load_views SS
read_db $build_dir/floorplan.odb

add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# rails, M5 straps over cells and macros, M6 straps as the lane's supply pins; the M6
# bands hold routing obstructions, which keep the M6 straps out of them
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing -pitch $m5_strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing -pitch $m6_strap_pitch -offset 0.513 \
  -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# cuts 78 nm apart keep the via arrays clear of the deck's via spacing
add_pdn_connect -grid core -layers {M5 M6} -cut_pitch $via_cut_pitch

# macro supply pins are M4 bars across the macro, reached by the M5 straps above
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo $macro_halo
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# the core's M5 straps cross the macros wherever the core grid puts them, and one that
# lies over a macro's pin edge drops M4 vias onto its supply bars 27 nm from the signal
# pins (M4.S.2 asks 40), so vias to M4 near a macro's signal pins are taken out again;
# every bar keeps the vias of the straps further in
set gap [dbu $macro_pin_clearance]
set bands {}
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set boxes {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend boxes [$iterm getBBox]
    }
  }
  if {[llength $boxes] > 0} {
    lappend bands [list \
      [expr {[tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]] - $gap}] \
      [expr {[tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]] - $gap}] \
      [expr {[tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]] + $gap}] \
      [expr {[tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]] + $gap}]]
  }
}
set removed 0
foreach net_name [list $power_net $ground_net] {
  foreach swire [[[block] findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set via [$sbox getTechVia]
      if {$via eq "NULL"} {
        set via [$sbox getBlockVia]
      }
      if {[[$via getBottomLayer] getName] ne "M4"} {
        continue
      }
      set box [$sbox getBox]
      foreach band $bands {
        lassign $band x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
          odb::dbSBox_destroy $sbox
          incr removed
          break
        }
      }
    }
  }
}
puts "pdn: $removed vias to M4 taken out beside macro signal pins"

# every supply pin of every instance on its net
set open 0
foreach inst [[block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open
    }
  }
}
if {$open > 0} {
  error "pdn: $open supply pins are on no net"
}
foreach net [list $power_net $ground_net] {
  check_power_grid -net $net
}

save_stage pdn
