# spare groups for metal-only changes: one at each point of a regular grid that starts half
# a pitch inside the core and whose rows can hold the whole group. Gates and ties are kept
# from repair, but the flops stay free, since the tree builder must connect their clocks.
# Inputs are tied low through the group's TIELO, outputs stay open.

# grid points that a row can hold, as {x y} in microns
proc spare_grid_points {pitch_x pitch_y group_width} {
  set core [[block] getCoreArea]
  set x0 [microns [$core xMin]]
  set y0 [microns [$core yMin]]
  set x1 [microns [$core xMax]]
  set y1 [microns [$core yMax]]
  set rows {}
  foreach row [[block] getRows] {
    set box [$row getBBox]
    lappend rows [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
  set points {}
  for {set y [expr {$y0 + $pitch_y / 2.0}]} {$y < $y1} {set y [expr {$y + $pitch_y}]} {
    for {set x [expr {$x0 + $pitch_x / 2.0}]} {$x < $x1} {set x [expr {$x + $pitch_x}]} {
      foreach row $rows {
        lassign $row rx0 ry0 rx1 ry1
        if {$y >= $ry0 && $y < $ry1 && $x - $group_width / 2.0 >= $rx0 && $x + $group_width / 2.0 <= $rx1} {
          lappend points [list $x $y]
          break
        }
      }
    }
  }
  return $points
}

# masters in placement order, with short kind names
proc spare_group_masters {group_cells} {
  set masters {}
  foreach {name count} $group_cells {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
      error "spares: no master $name"
    }
    regexp {^([A-Z]+[0-9]*)} $name -> kind
    for {set index 0} {$index < $count} {incr index} {
      lappend masters [list $master [string tolower $kind]$index]
    }
  }
  return $masters
}

proc spare_group_width {group_cells} {
  set width 0.0
  foreach entry [spare_group_masters $group_cells] {
    set width [expr {$width + [microns [[lindex $entry 0] getWidth]]}]
  }
  return $width
}

proc spare_group_area {group_cells} {
  set area 0.0
  foreach entry [spare_group_masters $group_cells] {
    set master [lindex $entry 0]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}

# groups at their points, named spare_gNNN_<kind><index>
proc insert_spare_groups {group_cells pitch_x pitch_y planned clock_port} {
  set block [block]
  set masters [spare_group_masters $group_cells]
  set width [spare_group_width $group_cells]
  set points [spare_grid_points $pitch_x $pitch_y $width]
  # a top built on the lane's stand-in outline has other rows, so a count off the plan is
  # only reported here; the spare check holds the final layouts to the plan
  if {[llength $points] != $planned} {
    puts "spares: the grid of $pitch_x x $pitch_y um holds [llength $points] groups, not the planned $planned"
  }
  set clock [[$block findBTerm $clock_port] getNet]
  if {$clock eq "NULL"} {
    error "spares: the clock port $clock_port has no net"
  }
  set site_width [microns [[[lindex [$block getRows] 0] getSite] getWidth]]
  set group 0
  set cells 0
  foreach point $points {
    lassign $point px py
    set name [format "spare_g%03d" $group]
    # cells side by side around the point
    set row_y 0
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {$py >= [microns [$box yMin]] && $py < [microns [$box yMax]]} {
        set row_y [$box yMin]
        set orient [$row getOrient]
        break
      }
    }
    set x [dbu [snap [expr {$px - $width / 2.0}] $site_width]]
    set tie_net [odb::dbNet_create $block ${name}_tie_lo]
    set inputs {}
    set kept {}
    foreach entry $masters {
      lassign $entry master kind
      set inst [odb::dbInst_create $block $master ${name}_$kind]
      $inst setLocation $x $row_y
      $inst setOrient $orient
      $inst setPlacementStatus PLACED
      set x [expr {$x + [$master getWidth]}]
      incr cells
      foreach term [$master getMTerms] {
        set type [$term getSigType]
        if {$type eq "POWER" || $type eq "GROUND"} {
          continue
        }
        set iterm [$inst findITerm [$term getName]]
        if {[$term getIoType] eq "OUTPUT"} {
          if {[string match TIELO* [$master getName]]} {
            $iterm connect $tie_net
          }
        } elseif {[$term getSigType] eq "CLOCK" || [$term getName] eq "CLK"} {
          $iterm connect $clock
        } else {
          lappend inputs $iterm
        }
      }
      if {![string match DFF* [$master getName]]} {
        lappend kept $inst
      }
    }
    foreach iterm $inputs {
      $iterm connect $tie_net
    }
    foreach inst $kept {
      $inst setDoNotTouch 1
    }
    $tie_net setDoNotTouch 1
    incr group
  }
  global_connect
  puts [format "spares: %d groups of %d cells (%.2f um wide), %d cells, on a %.2f x %.2f um grid" \
    $group [llength $masters] $width $cells $pitch_x $pitch_y]
  return $group
}

# spare cells keep their places from here on
proc lock_spare_cells {} {
  set count 0
  foreach inst [[block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      incr count
    }
  }
  puts "spares: $count cells locked"
  return $count
}

# a tie of the other polarity beside each version gate, named spare_version_<bit>, so that
# moving the gate's input to it changes the bit in metal alone
proc insert_version_ties {gate_pattern first_bit} {
  set block [block]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match $gate_pattern [$inst getName]]} {
      lappend gates $inst
    }
  }
  set gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates]
  if {[llength $gates] != 4} {
    error "spares: expected 4 version gates matching $gate_pattern, found [llength $gates]"
  }
  set db [ord::get_db]
  set bit $first_bit
  foreach gate $gates {
    set driver {}
    foreach iterm [[[$gate findITerm B] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set tie_inst [$iterm getInst]
        set driver [$tie_inst getMaster]
      }
    }
    if {$driver eq ""} {
      error "spares: [$gate getName] has no tie on its B input"
    }
    switch -glob -- [$driver getName] {
      TIEHI* { set other TIELOx1_ASAP7_75t_R }
      TIELO* { set other TIEHIx1_ASAP7_75t_R }
      default { error "spares: [$gate getName] is fed by [$driver getName], not a tie" }
    }
    set inst [odb::dbInst_create $block [$db findMaster $other] spare_version_$bit]
    lassign [$gate getLocation] x y
    $inst setLocation [expr {$x + [[$gate getMaster] getWidth]}] $y
    $inst setOrient [$gate getOrient]
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    $gate setDoNotTouch 1
    $tie_inst setDoNotTouch 1
    puts "spares: [$inst getName] ($other) beside [$gate getName]"
    incr bit
  }
  global_connect
}

# version gates and their ties
proc keep_version_cells {gate_pattern} {
  set count 0
  foreach inst [[block] getInsts] {
    if {[string match $gate_pattern [$inst getName]]} {
      $inst setDoNotTouch 1
      incr count
      foreach iterm [[[$inst findITerm B] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          [$iterm getInst] setDoNotTouch 1
          incr count
        }
      }
    }
  }
  if {$count != 8} {
    error "spares: expected 4 version gates and 4 ties, found $count cells"
  }
  puts "spares: $count version cells kept"
}
