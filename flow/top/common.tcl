proc instances_of {master_name} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

proc site_size {name} {
  foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite $name]
    if {$found ne "NULL"} {
      return [list [microns [$found getWidth]] [microns [$found getHeight]]]
    }
  }
  error "no site $name"
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# the first number in an instance name (u_lane2, g_lane[2].u_buffer) is its lane
proc name_index {name} {
  if {![regexp {(\d+)} $name -> index]} {
    error "no lane number in $name"
  }
  return $index
}

# mean x of a master's pins that match a pattern, in microns from its origin
proc pin_center {master_name pattern} {
  set master [[ord::get_db] findMaster $master_name]
  set sum 0.0
  set count 0
  foreach mterm [$master getMTerms] {
    if {![string match $pattern [$mterm getName]]} {
      continue
    }
    set box [$mterm getBBox]
    set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
    incr count
  }
  if {$count == 0} {
    error "no pin of $master_name matches $pattern"
  }
  return [microns [expr {$sum / $count}]]
}

# cells, taps and macros over the core
proc report_utilization {stage} {
  set used 0.0
  set cells 0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {![$master isBlock]} {
      incr cells
    }
  }
  set core [[block] getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  puts [format "%s: %d cells, utilization %.2f%%" $stage $cells [expr {100.0 * $used / $core_area}]]
}

# clk_core flops become scan flops of the same flavour, except those named in excluded
proc swap_top_flops {enable_port excluded} {
  set block [block]
  set db [ord::get_db]
  set enable [[$block findBTerm $enable_port] getNet]
  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $name -> size flavour]} {
      continue
    }
    if {[name_matches [$inst getName] $excluded]} {
      incr kept
      continue
    }
    set master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
    set old_name [$inst getName]
    set scan [odb::dbInst_create $block $master ${old_name}_scan]
    foreach pin {CLK D QN} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable
    odb::dbInst_destroy $inst
    $scan rename $old_name
    incr swapped
  }
  puts "scan: $swapped flops swapped, $kept kept off the chains"
  return $swapped
}

# views of the slow and the fast corner for repair: the kit's cells and the lane at
# each corner, the SRAMs' typical view at both
proc load_top_corner_views {} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
  define_corners slow fast
  foreach {corner kit} {slow SS fast FF} {
    set libs [concat [kit_libs $kit] $::sram_libs]
    if {[info exists ::env(TOP_LANE_LIB)] && $::env(TOP_LANE_LIB) ne ""} {
      lappend libs [string map [list _slow.lib _$corner.lib] $::env(TOP_LANE_LIB)]
    }
    foreach lib $libs {
      read_liberty -corner $corner $lib
    }
  }
}

# arrival of clk_core at each lane's clock pin against the mean arrival at the top's
# registers; the lane's own insertion delay should make up the difference
proc report_clock_latency_of_lanes {file} {
  set out [open $file w]
  foreach scene [sta::scenes] {
    set corner [$scene name]
    set mean [mean_clock_arrival clk_core $corner]
    puts $out [format "%s: mean arrival at the top's registers %.1f" $corner $mean]
    foreach lane [instances_of pme_lane] {
      set pin [get_pins [$lane getName]/clk_core]
      with_output_to_variable text {
        report_arrival -scene $corner -digits 1 $pin
      }
      set late none
      regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
      puts $out [format "%s: %s clock pin at %s, %s before the mean" $corner [$lane getName] $late \
        [expr {[string is double $late] ? [format %.1f [expr {$mean - $late}]] : "?"}]]
    }
  }
  close $out
  puts [exec cat $file]
}

# the UPF's clamps: each lane output reaches the top through one AND2 cell, which no repair
# may resize, remove or merge, and no buffer may come between the lane's pin and it;
# "keep_clamps 0" frees them again for the edits that must reach them (scan stitching)
proc keep_clamps {{keep 1}} {
  set cells 0
  set nets 0
  foreach inst [[block] getInsts] {
    if {![string match {*.u_and.u_cell} [$inst getName]]} {
      continue
    }
    $inst setDoNotTouch $keep
    incr cells
    set net [[$inst findITerm A] getNet]
    if {$net ne "NULL"} {
      $net setDoNotTouch $keep
      incr nets
    }
  }
  if {$cells == 0} {
    error "keep_clamps: no clamp cell in the design"
  }
  if {$keep} {
    puts "clamps: $cells cells and $nets lane output nets kept as they are"
  } else {
    puts "clamps: $cells cells and $nets lane output nets free"
  }
}

# an input (clock ports apart) that port buffering passed over gets a buffer of its own
proc buffer_missed_inputs {buffer_cell} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  foreach bterm [[block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getIoType] ne "INPUT" || $name in $clock_ports} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads [$net getITerms]
    if {[llength $loads] == 0} {
      continue
    }
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      continue
    }
    insert_buffer -net [$net getName] -buffer_cell $buffer_cell -buffer_name ${name}_port -net_name ${name}_port
    puts "place: input $name had no port buffer; one inserted"
  }
}
