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
proc lane_of {pin} {
  if {[regexp {^(u_lane[0-3])/} [get_full_name $pin] -> lane]} {
    return $lane
  }
  return ""
}

# every lane output passes a clamp in the top, so each step into or out of a lane has a
# pin of the top on one side, and the lane's pin lies on that pin's net
proc lane_pins {path_end} {
  set crossed {}
  set previous ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {$previous ne "" && [lane_of $previous] ne [lane_of $pin]} {
      if {[lane_of $previous] eq ""} {
        lassign [list $previous [lane_of $pin]] outside lane
      } else {
        lassign [list $pin [lane_of $previous]] outside lane
      }
      set found {}
      if {[lane_of $outside] eq ""} {
        foreach candidate [get_pins -quiet -of_objects [get_nets -of_objects $outside]] {
          if {[regexp "^$lane/\[^/\]+\$" [get_full_name $candidate]]} {
            lappend found [get_full_name $candidate]
          }
        }
      }
      if {[llength $found] != 1} {
        error "no single pin of $lane between [get_full_name $previous] and [get_full_name $pin]"
      }
      lappend crossed [lindex $found 0]
    }
    set previous $pin
  }
  return $crossed
}

set path_count 10
set paths [open $prefix.paths w]
foreach {side check} {max setup min hold} {
  set found 0
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack] {
    if {[lane_of [get_property $path_end endpoint]] ne "" || [lane_of [get_property $path_end startpoint]] ne ""} {
      continue
    }
    if {[llength [lane_pins $path_end]] > 0} {
      continue
    }
    puts $paths [join [list $check top [format %.2f [get_property $path_end slack]] [get_full_name [get_property $path_end endpoint]] \
      [get_full_name [get_property $path_end startpoint]] -] \t]
    if {[incr found] == $path_count} {
      break
    }
  }
  set found 0
  foreach path_end [find_timing_paths -path_delay $side -through [get_pins u_lane*/*] -group_path_count $path_count \
    -endpoint_path_count 1 -sort_by_slack] {
    puts $paths [join [list $check lane [format %.2f [get_property $path_end slack]] [get_full_name [get_property $path_end endpoint]] \
      [get_full_name [get_property $path_end startpoint]] [join [lane_pins $path_end] ,]] \t]
    if {[incr found] == $path_count} {
      break
    }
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
