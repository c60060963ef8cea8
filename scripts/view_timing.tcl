source flow/common/platform.tcl

# one session a view: VIEW_KIND is model (the timing view as a black box), flat (the
# netlist with sign-off's parasitics and the source constraints) or sdc (the same with
# a written constraint file); VIEW_CORNER is slow, typical or fast
set kind $::env(VIEW_KIND)
set level $::env(VIEW_LEVEL)
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set sdc $::env(VIEW_SDC)
set out $::env(VIEW_OUT)
set ::env(SIGNOFF_MODE) $mode
set kit [dict get {slow SS typical TT fast FF} $corner]

proc fail {message} {
  puts "VIEW FAIL $::kind $::level $::mode $::corner: $message"
  exit 1
}

set inputs [list $sdc]
if {$kind eq "model"} {
  lappend inputs $::env(VIEW_MODEL) $::env(VIEW_NETLIST)
} else {
  lappend inputs $::env(VIEW_NETLIST) $::env(VIEW_SPEF)
}
if {$level eq "pme_cluster" && $kind ne "model"} {
  lappend inputs $::env(VIEW_LANE_LIB)
}
foreach file $inputs {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# kit cells and macros of the corner; the model session needs the driver's cell and the
# macro names that the constraints derate
foreach lib [kit_libs $kit] {
  read_liberty $lib
}
foreach name {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
  read_liberty $lib_dir/$name.lib
}

# ports of the level, from its netlist
proc module_ports {netlist module} {
  set channel [open $netlist]
  set ports {}
  set inside 0
  while {[gets $channel line] >= 0} {
    if {[regexp "^module $module\\M" $line]} {
      set inside 1
      continue
    }
    if {!$inside} {
      continue
    }
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range name]} {
      lappend ports [list $direction [string trim $range] $name]
    } elseif {[regexp {^\s*(wire|endmodule|[A-Za-z_]\S*\s+\S+\s*\()} $line] && [llength $ports] > 0} {
      break
    }
  }
  close $channel
  return $ports
}

if {$kind eq "model"} {
  # the view is linked as one instance of a wrapper with the same ports
  read_liberty $::env(VIEW_MODEL)
  set ports [module_ports $::env(VIEW_NETLIST) $level]
  if {[llength $ports] == 0} {
    fail "no ports of $level in $::env(VIEW_NETLIST)"
  }
  set wrapper_file $out/${level}_${corner}_wrapper.v
  set wrapper [open $wrapper_file w]
  puts $wrapper "module ${level}_view ([join [lmap port $ports { lindex $port 2 }] {, }]);"
  foreach port $ports {
    lassign $port direction range name
    puts $wrapper "  $direction $range $name;"
  }
  puts $wrapper "  $level u_view ([join [lmap port $ports { string cat . [lindex $port 2] ( [lindex $port 2] ) }] {, }]);"
  puts $wrapper "endmodule"
  close $wrapper
  read_verilog $wrapper_file
  link_design ${level}_view
} else {
  if {$level eq "pme_cluster"} {
    read_liberty $::env(VIEW_LANE_LIB)
  }
  read_verilog $::env(VIEW_NETLIST)
  link_design $level
  read_spef $::env(VIEW_SPEF)
}

# constraints as the level's flow loads them, clocks propagated through the built trees
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# worst slack of the paths from or to a group of ports, "none" without a path
proc worst {direction ports delay} {
  if {[llength $ports] == 0} {
    return none
  }
  set paths [find_timing_paths -$direction $ports -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  set slacks {}
  foreach path $paths {
    lappend slacks [get_property $path slack]
  }
  if {[llength $slacks] == 0} {
    return none
  }
  return [tcl::mathfunc::min {*}$slacks]
}

proc inputs_of {pattern} {
  get_ports -quiet $pattern -filter "direction == input"
}

proc outputs_of {pattern} {
  get_ports -quiet $pattern -filter "direction == output"
}

# clock insertion: for the model its stated early and late clock tree paths at its clock
# pin, for the netlist the mean arrival at the registers
proc stated_insertion {clock} {
  with_output_to_variable report [list report_clock_latency -include_internal_latency -clock [get_clocks $clock] -digits 3]
  if {![regexp {\n\s*([-\d.]+)\s+([-\d.]+)\s+latency} $report -> early late]} {
    fail "no latency of $clock in the model"
  }

  # the clock port's driver is already on the launch and capture paths, so the chip's
  # registers are clocked at the model's internal latency after the clock pin
  if {![regexp {\n\s*([-\d.]+)\s+([-\d.]+)\s+internal clock latency} $report -> internal_early internal_late]} {
    fail "no internal latency of $clock in the model"
  }
  return [list $early $late $internal_early $internal_late]
}

set results [open $out/$kind.$level.$mode.$corner.csv w]
puts $results "kind,level,mode,corner,item,check,value"
proc record {item check value} {
  if {$value ne "none"} {
    set value [format %.1f $value]
  }
  puts "VIEW $::kind $::level $::mode $::corner $item $check $value"
  puts $::results "$::kind,$::level,$::mode,$::corner,$item,$check,$value"
}

set clocks [expr {$kind eq "sdc" ? {} : [lmap clock [all_clocks] { get_name $clock }]}]
foreach clock $clocks {
  if {$kind eq "model"} {
    lassign [stated_insertion $clock] stated_early($clock) stated_late($clock) internal_early($clock) internal_late($clock)
    record insertion_$clock min $stated_early($clock)
    record insertion_$clock max $stated_late($clock)
    record insertion_$clock mean [expr {($stated_early($clock) + $stated_late($clock)) / 2.0}]
  } else {
    record insertion_$clock mean [mean_clock_arrival $clock]
  }
}

# port groups of the top; a chip balanced to the model clocks its own registers at the
# model's stated insertion after the clock pin, early where the check takes the early clock
# and late where it takes the late one, as the constraints count port budgets from the early
# and late arrival at their reference register; the model's port slack counts from the pin
if {$kind ne "sdc" && $level eq "pme_cluster"} {
  set groups [list \
    s_axis_inputs clk_core [inputs_of s_axis_*] {} \
    s_axis_tready clk_core {} [outputs_of s_axis_tready] \
    m_axis_outputs clk_core {} [outputs_of m_axis_*] \
    m_axis_tready clk_core [inputs_of m_axis_tready] {} \
    pwr clk_core [inputs_of pwr_*] [outputs_of pwr_*] \
    jtag tck [inputs_of jtag_*] [outputs_of jtag_*] \
    rst_n {} [inputs_of rst_n] {}]
  foreach {group clock from to} $groups {
    if {[llength $from] + [llength $to] == 0} {
      fail "no ports in the group $group"
    }
    set early 0.0
    set late 0.0
    if {$kind eq "model" && $clock ne ""} {
      set early $internal_early($clock)
      set late $internal_late($clock)
    }
    foreach {check delay launch capture} [list setup max $late $early hold min $early $late] {
      set slacks {}
      set slack [worst from $from $delay]
      if {$slack ne "none"} {
        lappend slacks [expr {$check eq "setup" ? $slack - $launch : $slack + $launch}]
      }
      set slack [worst to $to $delay]
      if {$slack ne "none"} {
        lappend slacks [expr {$check eq "setup" ? $slack + $capture : $slack - $capture}]
      }
      record $group $check [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : "none"}]
    }
  }
}

# worst slack of every path, which for the model counts from the clock pin
if {$kind ne "model"} {
  foreach {check delay} {setup max hold min} {
    record all $check [sta::time_sta_ui [sta::worst_slack_cmd $delay]]
  }
}
close $results
