source flow/common/platform.tcl
# the timer's settings that read a netlist as sign-off does
source $::env(FLAT_TIMER_SETTINGS)

# one mode at one corner a session
set mode $::env(FLAT_MODE)
set ::env(SIGNOFF_MODE) $mode
set corner $::env(FLAT_CORNER)
set out_dir $::env(FLAT_OUT)
set top_netlist $::env(FLAT_TOP_NETLIST)
set lane_netlist $::env(FLAT_LANE_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set lane_spef $::env(FLAT_LANE_SPEF)
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
set faults {}

foreach file [list $top_netlist $lane_netlist $lane_spef] {
  if {![file readable $file]} {
    puts "FLAT FAIL $mode $corner: cannot read $file"
    exit 1
  }
}
if {$top_spef eq "" || ![file readable $top_spef]} {
  lappend faults "no parasitics for the top ($top_spef), its wires are ideal"
  set top_spef ""
}

# views of one corner; the lane is linked from its netlist, so its own timing view stays out
set kit [dict get {slow SS fast FF} $corner]
foreach lib [kit_libs $kit] {
  read_liberty $lib
}
foreach name {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
  read_liberty $lib_dir/$name.lib
}
read_verilog $lane_netlist
read_verilog $top_netlist
link_design pme_cluster
if {[llength [get_cells $lanes]] != 4} {
  puts "FLAT FAIL $mode $corner: the top has [llength [get_cells $lanes]] of the four lane instances"
  exit 1
}

# parasitics, each lane instance from the lane's own extraction
proc spef_divider {file} {
  set channel [open $file]
  set divider ""
  while {[gets $channel line] >= 0 && $divider eq ""} {
    regexp {^\*DIVIDER\s+(\S)} $line -> divider
  }
  close $channel
  if {$divider ne "/"} {
    puts "FLAT FAIL: $file has the divider '$divider', not /"
    exit 1
  }
}
spef_divider $lane_spef
foreach lane $lanes {
  read_spef -path $lane $lane_spef
}
if {$top_spef ne ""} {
  spef_divider $top_spef
  read_spef $top_spef
}

# constraints of the mode, clocks propagated through the built trees
set ::clock_tree_built 1
read_sdc constraints/pme_cluster.sdc
set_propagated_clock [all_clocks]
# the lane's pattern table has a typical view only, like the macros that the top's
# constraints derate, but it is known to the lane's constraints alone
set table_cells [get_lib_cells */fakeram7_128x64]
set_timing_derate -early -cell_delay 0.90 $table_cells
set_timing_derate -late -cell_delay 1.10 $table_cells

# a driver whose net reaches no input needs no parasitics (unused carry outputs)
with_output_to_variable listing {
  report_parasitic_annotation -report_unannotated
}
set unannotated 0
set unloaded 0
foreach line [lrange [split [string trim $listing] "\n"] 1 end] {
  set pin [get_pins -quiet [string trim $line]]
  if {$pin eq ""} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    incr unannotated
  } else {
    incr unloaded
  }
}
if {$unannotated > 0 && $top_spef ne ""} {
  lappend faults "$unannotated loaded nets without parasitics"
}

# figures and the worst paths
set prefix $out_dir/$mode.$corner
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $prefix.setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $prefix.hold.rpt
report_checks -path_delay max -through [get_pins u_lane*/*] -group_path_count 5 -digits 1 > $prefix.lane_pins.rpt

# worst paths inside the top and through the lanes' pins, compared with sign-off by flat-correlation
proc lane_of {name} {
  if {[regexp {^(u_lane[0-3])/} $name -> lane]} {
    return $lane
  }
  return ""
}

proc path_record {path_end} {
  set names {}
  foreach point [get_property $path_end points] {
    lappend names [get_full_name [get_property $point pin]]
  }
  return [list [get_property $path_end slack] [get_full_name [get_property $path_end endpoint]] \
    [get_full_name [get_property $path_end startpoint]] $names]
}

# every lane output passes a clamp in the top, so each step into or out of a lane has a
# pin of the top on one side, and the lane's pin lies on that pin's net
proc lane_pins {names} {
  set crossed {}
  set previous ""
  foreach name $names {
    if {$previous ne "" && [lane_of $previous] ne [lane_of $name]} {
      if {[lane_of $previous] eq ""} {
        lassign [list $previous [lane_of $name]] outside lane
      } else {
        lassign [list $name [lane_of $previous]] outside lane
      }
      set found {}
      set object [get_pins -quiet $outside]
      if {$object eq ""} {
        set object [get_ports -quiet $outside]
      }
      if {$object ne ""} {
        foreach candidate [get_pins -quiet -of_objects [get_nets -of_objects $object]] {
          if {[regexp "^$lane/\[^/\]+\$" [get_full_name $candidate]]} {
            lappend found [get_full_name $candidate]
          }
        }
      }
      if {[llength $found] != 1} {
        error "no single pin of $lane between $previous and $name"
      }
      lappend crossed [lindex $found 0]
    }
    set previous $name
  }
  return $crossed
}

# the router's timer gives the points of only about a thousand paths in a session, so the
# paths through the lanes' pins, whose points are needed, are read first, and the top's
# own paths are found by their ends alone
set path_count 10
set lines {}
foreach {side check} {max setup min hold} {
  set records [lmap path_end [find_timing_paths -path_delay $side -through [get_pins u_lane*/*] -group_path_count $path_count \
    -endpoint_path_count 1 -sort_by_slack] { path_record $path_end }]
  foreach record [lrange $records 0 [expr {$path_count - 1}]] {
    lassign $record slack endpoint startpoint names
    dict lappend lines $check.lane [join [list $check lane [format %.2f $slack] $endpoint $startpoint [join [lane_pins $names] ,]] \t]
  }
}

proc outside_lanes {pins} {
  return [lmap pin $pins { expr {[lane_of [get_full_name $pin]] eq "" ? $pin : [continue]} }]
}
set top_starts [concat [all_inputs] [outside_lanes [all_registers -clock_pins]]]
set top_ends [concat [all_outputs] [outside_lanes [all_registers -data_pins]]]
foreach side {max min} {
  if {[llength [find_timing_paths -path_delay $side -from $top_starts -through [get_pins u_lane*/*] -to $top_ends \
    -group_path_count 1]] > 0} {
    error "a path between the top's own ends passes a lane, which the search of the top's paths cannot tell apart"
  }
}
foreach {side check} {max setup min hold} {
  foreach path_end [lrange [find_timing_paths -path_delay $side -from $top_starts -to $top_ends -group_path_count $path_count \
    -endpoint_path_count 1 -sort_by_slack] 0 [expr {$path_count - 1}]] {
    dict lappend lines $check.top [join [list $check top [format %.2f [get_property $path_end slack]] \
      [get_full_name [get_property $path_end endpoint]] [get_full_name [get_property $path_end startpoint]] -] \t]
  }
}

set paths [open $prefix.paths w]
foreach key {setup.top setup.lane hold.top hold.lane} {
  if {[dict exists $lines $key]} {
    puts $paths [join [dict get $lines $key] \n]
  }
}
close $paths

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
if {$setup < 0} {
  lappend faults [format "setup misses by %.1f ps" [expr {-$setup}]]
}
if {$hold < 0} {
  lappend faults [format "hold misses by %.1f ps" [expr {-$hold}]]
}

set line [format "FLAT %s %s: setup wns %.1f ps tns %.1f ps, hold wns %.1f ps tns %.1f ps, %d loaded nets unannotated (%d unloaded)" \
  $mode $corner [expr {min(0.0, $setup)}] $setup_tns [expr {min(0.0, $hold)}] $hold_tns $unannotated $unloaded]
puts $line
puts [format "FLAT %s %s: worst setup slack %.1f ps, worst hold slack %.1f ps" $mode $corner $setup $hold]
set figures [open $prefix.figures w]
puts $figures $line
foreach fault $faults {
  puts "FLAT FAULT $mode $corner: $fault"
  puts $figures "fault: $fault"
}
close $figures
if {[llength $faults] > 0} {
  exit 1
}
