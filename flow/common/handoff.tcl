source flow/common/platform.tcl
source flow/common/load.tcl

# one view a session: HANDOFF_LEVEL is pme_lane or pme_cluster, and either
# HANDOFF_CORNER (slow, typical or fast) for the top's timing view, or HANDOFF_MODE
# for a level's constraints of that mode
set level $::env(HANDOFF_LEVEL)
set out_dir $::env(HANDOFF_DIR)
set corner [expr {[info exists ::env(HANDOFF_CORNER)] ? $::env(HANDOFF_CORNER) : "slow"}]
set kit [dict get {slow SS typical TT fast FF} $corner]

if {$level eq "pme_lane"} {
  source flow/lane/settings.tcl
} else {
  source flow/top/settings.tcl
}

# the top reads each lane by its view of the same corner
proc corner_libs {level corner} {
  set kit [dict get {slow SS typical TT fast FF} $corner]
  set libs [concat [kit_libs $kit] $::macro_libs]
  if {$level eq "pme_cluster"} {
    set libs [lmap lib $libs { string map [list _slow.lib _$corner.lib] $lib }]
  }
  return $libs
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

# a mode's constraints serve every corner, so their port budgets take the register nearest
# the mean clock arrival at all three, which needs the three corners in one session; a
# timing view is written with its own corner alone
set mode_corners {slow typical fast}
if {[info exists ::env(HANDOFF_MODE)]} {
  define_corners {*}$mode_corners
  foreach mode_corner $mode_corners {
    foreach lib [corner_libs $level $mode_corner] {
      read_liberty -corner $mode_corner $lib
    }
  }
} else {
  foreach lib [corner_libs $level $corner] {
    read_liberty $lib
  }
}
# the top's last stage is its ECO on the routed database; HANDOFF_DATABASE names another,
# such as version 2's
set database [expr {$level eq "pme_cluster" ? "$build_dir/eco.odb" : "$build_dir/final.odb"}]
if {[info exists ::env(HANDOFF_DATABASE)]} {
  set database $::env(HANDOFF_DATABASE)
}
read_db $database
set ::clock_tree_built 1

# sign-off's extraction of this corner, read ahead of the constraints as sign-off does, so
# that the port budgets count from the same clock arrival; the router's extraction reached
# the timer only through a written SPEF, which left the views with ideal wires
set signoff_dir [expr {[info exists ::env(HANDOFF_SIGNOFF)] ? $::env(HANDOFF_SIGNOFF) : "build/signoff/$level"}]
proc corner_spef {signoff_dir kit} {
  set spef [expr {[info exists ::env(HANDOFF_SPEF)] ? $::env(HANDOFF_SPEF) : "$signoff_dir/parasitics/$kit.spef"}]
  if {![file readable $spef]} {
    error "handoff: $spef does not exist, run the sign-off first"
  }
  return $spef
}
if {[info exists ::env(HANDOFF_MODE)]} {
  foreach mode_corner $mode_corners {
    read_spef -corner $mode_corner [corner_spef $signoff_dir [dict get {slow SS typical TT fast FF} $mode_corner]]
  }
} else {
  read_spef [corner_spef $signoff_dir $kit]
}

# constraints of one mode, with every value resolved; sign-off picks each corner's own
# reference register, so the file's register can sit a little off the mean at each corner
if {[info exists ::env(HANDOFF_MODE)]} {
  load_constraints $sdc_file $::env(HANDOFF_MODE)
  set path $out_dir/${level}_$::env(HANDOFF_MODE).sdc
  write_sdc -no_timestamp $path

  # with several corners loaded the driving cell is written with the slow corner's library,
  # which a session of another corner does not have, so the cell is left to each corner
  set file [open $path]
  set text [read $file]
  close $file
  set file [open $path w]
  puts -nonewline $file [regsub -all {(set_driving_cell) -library \S+ } $text {\1 }]
  close $file
  exit
}

# the views leave out the input driver, which write_timing_model would count into every arc
set ::no_driving_cell 1
load_constraints $sdc_file func
set_propagated_clock [all_clocks]
write_timing_model -library_name ${level}_$corner $out_dir/${level}_$corner.lib

# rst_n is bounded by set_max_delay -ignore_clock_latency, which the model does not carry:
# its arc credited the capture clock's insertion, over 400 ps at SS. Its arc is taken from a
# second model written with ideal clocks, in which no register sees a latency.
proc text_of {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}
proc pin_group {text pin} {
  set start [string first "\n    pin(\"$pin\") \{\n" $text]
  if {$start < 0} {
    error "handoff: no pin $pin in the timing model"
  }
  set end [string first "\n    \}\n" $text $start]
  return [list [expr {$start + 1}] [expr {$end + 6}]]
}
unset_propagated_clock [all_clocks]
write_timing_model -library_name ${level}_$corner $out_dir/${level}_$corner.ideal.lib
set_propagated_clock [all_clocks]
set model [text_of $out_dir/${level}_$corner.lib]
set ideal [text_of $out_dir/${level}_$corner.ideal.lib]
file delete $out_dir/${level}_$corner.ideal.lib
lassign [pin_group $ideal rst_n] start end
set group [string range $ideal $start [expr {$end - 1}]]
set templates ""
foreach template [lsort -unique [regexp -all -inline {template_\d+} $group]] {
  set at [string first "  lu_table_template($template) \{" $ideal]
  set template_end [string first "\n  \}\n" $ideal $at]
  append templates [string map [list $template ideal_$template] [string range $ideal $at [expr {$template_end + 4}]]]
  set group [regsub -all "\\m$template\\M" $group ideal_$template]
}
lassign [pin_group $model rst_n] start end
set model [string replace $model $start [expr {$end - 1}] $group]
set first_template [string first "  lu_table_template(" $model]
set model [string cat [string range $model 0 [expr {$first_template - 1}]] $templates [string range $model $first_template end]]

# the insertion that the model states is the clock's early and late arrival at the register
# that the port budgets count from, the one at_mean_arrival takes in this corner, since the
# chip balances its own registers to it; the written tree paths span every sink, lane sinks
# included, and put the chip's registers off the port budgets' reference. Each table keeps
# its dependence on the clock's slew and is moved to the reference at zero slew, which is how
# this session drives the clock port.
proc timing_end {text start} {
  return [expr {[string first "\n      \}\n" $text $start] + 8}]
}
proc tree_path_group {group min_max rise fall} {
  set pattern [string map [list MINMAX $min_max] {\n      timing\(\) \{\n        timing_sense : positive_unate;\n        timing_type : MINMAX_clock_tree_path;\n}]
  if {![regexp -indices $pattern $group at]} {
    error "handoff: no $min_max clock tree path in the timing model"
  }
  set start [expr {[lindex $at 0] + 1}]
  set timing [string range $group $start [timing_end $group $start]]
  foreach table {cell_rise cell_fall} target [list $rise $fall] {
    if {![regexp [string cat $table {\(\w+\) \{\n values\("([^"]+)"\);}] $timing -> values]} {
      error "handoff: no $table table in the $min_max clock tree path"
    }
    set offset [expr {$target - [lindex [split $values ,] 0]}]
    set moved [join [lmap value [split $values ,] { format %.2f [expr {$value + $offset}] }] ,]
    set timing [string map [list "\"$values\"" "\"$moved\""] $timing]
  }
  return $timing
}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set reference [at_mean_arrival $name]
  if {[lsearch $reference -reference_pin] < 0} {
    error "handoff: no reference register of $name"
  }
  with_output_to_variable arrivals [list report_arrival -digits 3 [lindex $reference end]]
  if {![regexp [string cat {\(} $name { \^\) r ([-\d.]+):([-\d.]+)}] $arrivals -> rise_early rise_late]
      || ![regexp [string cat {\(} $name { v\) r [-:]+ f ([-\d.]+):([-\d.]+)}] $arrivals -> fall_early fall_late]} {
    error "handoff: no arrival of $name at its reference register"
  }
  set fall_edge [sta::time_sta_ui [lindex [$clock waveform] 1]]
  set fall_early [expr {$fall_early - $fall_edge}]
  set fall_late [expr {$fall_late - $fall_edge}]
  puts [format "handoff: %s at %s, rise %.1f:%.1f, fall %.1f:%.1f" $name [get_full_name [lindex $reference end]] \
    $rise_early $rise_late $fall_early $fall_late]

  set port [get_name [lindex [get_property $clock sources] 0]]
  lassign [pin_group $model $port] start end
  set group [string range $model $start [expr {$end - 1}]]
  set paths [string cat [tree_path_group $group min $rise_early $fall_early] [tree_path_group $group max $rise_late $fall_late]]

  # every written tree path goes, the negative-unate ones too, since they reach other sinks
  while {[regexp -indices {\n      timing\(\) \{\n        timing_sense : \w+;\n        timing_type : m(?:in|ax)_clock_tree_path;\n} $group at]} {
    set from [expr {[lindex $at 0] + 1}]
    set group [string replace $group $from [timing_end $group $from] ""]
  }
  set closing [string last "    \}" $group]
  set group [string cat [string range $group 0 [expr {$closing - 1}]] $paths [string range $group $closing end]]
  set model [string replace $model $start [expr {$end - 1}] $group]
}

# a lumped pin capacitance charges the whole port wire to the chip's driver, which slows the
# driver and flatters hold at the inputs (18.2 fF of wire on s_axis_tuser[6]); the
# least load that any driver sees is the near capacitance of the net's pi model, so that is
# the low end of each data input's capacitance range, which min-delay analysis takes
foreach port [all_inputs -no_clocks] {
  set name [get_name $port]
  lassign [pin_group $model $name] start end
  set group [string range $model $start [expr {$end - 1}]]
  foreach rf {rise fall} {
    set pi [sta::find_pi_elmore [sta::find_pin $name] $rf max]
    if {[llength $pi] != 3} {
      continue
    }
    set near [expr {1e15 * [lindex $pi 0]}]
    set pattern [string cat $rf {_capacitance_range \(([-\d.e]+), ([-\d.e]+)\)}]
    if {![regexp $pattern $group range low high]} {
      error "handoff: no $rf capacitance range on $name"
    }
    if {$near < $low} {
      set group [string map [list $range [format "%s_capacitance_range (%.6f, %s)" $rf $near $high]] $group]
    }
  }
  set model [string replace $model $start [expr {$end - 1}] $group]
}

set file [open $out_dir/${level}_$corner.lib w]
puts -nonewline $file $model
close $file

if {$corner ne "slow"} {
  exit
}

# the abstract closes every routing layer of the level, since the exact shapes leave the
# free tracks open to the chip, and keeps a notch two pitches wide and deep at each signal
# pin so that the chip's router reaches the pin from the edge
write_abstract_lef $out_dir/$level.exact.lef
set exact [text_of $out_dir/$level.exact.lef]
file delete $out_dir/$level.exact.lef
set obs_at [string first "\n  OBS\n" $exact]
if {$obs_at < 0} {
  error "handoff: the abstract has no obstructions"
}

# obstructions of the exact abstract, kept on the layers above the routing
set kept {}
set layer ""
foreach line [split [string range $exact $obs_at end] \n] {
  if {[regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
    continue
  }
  if {[regexp {^\s+RECT } $line]} {
    dict lappend kept $layer $line
  }
}

set block [ord::get_db_block]
set die [$block getDieArea]
set width [microns [$die dx]]
set height [microns [$die dy]]
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
set closed {}
foreach tech_layer [$tech getLayers] {
  if {[$tech_layer getType] eq "ROUTING" && [$tech_layer getRoutingLevel] <= $top_level} {
    lappend closed [$tech_layer getName]
  }
}

# notches: {layer side} -> list of {start end depth} along the edge
set notches {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set tech_layer [$box getTechLayer]
      set clearance [microns [expr {2 * [$tech_layer getPitch]}]]
      set x0 [microns [expr {[$box xMin] - [$die xMin]}]]
      set y0 [microns [expr {[$box yMin] - [$die yMin]}]]
      set x1 [microns [expr {[$box xMax] - [$die xMin]}]]
      set y1 [microns [expr {[$box yMax] - [$die yMin]}]]
      foreach {side touches start end depth} [list \
        west [expr {$x0 <= 0}] $y0 $y1 $x1 \
        east [expr {$x1 >= $width}] $y0 $y1 [expr {$width - $x0}] \
        south [expr {$y0 <= 0}] $x0 $x1 $y1 \
        north [expr {$y1 >= $height}] $x0 $x1 [expr {$height - $y0}]] {
        if {$touches} {
          dict lappend notches [list [$tech_layer getName] $side] \
            [list [expr {$start - $clearance}] [expr {$end + $clearance}] [expr {$depth + $clearance}]]
        }
      }
    }
  }
}

set lef [open $out_dir/$level.lef w]
puts -nonewline $lef [string range $exact 0 $obs_at]
puts $lef "  OBS"
foreach layer [dict keys $kept] {
  if {$layer in $closed} {
    continue
  }
  puts $lef "    LAYER $layer ;"
  puts $lef [join [dict get $kept $layer] \n]
}
foreach layer $closed {
  puts $lef "    LAYER $layer ;"
  set depth {west 0 east 0 south 0 north 0}
  foreach side {west east south north} {
    if {[dict exists $notches [list $layer $side]]} {
      dict set depth $side [tcl::mathfunc::max {*}[lmap notch [dict get $notches [list $layer $side]] { lindex $notch 2 }]]
    }
  }
  set rects [list [list [dict get $depth west] [dict get $depth south] \
    [expr {$width - [dict get $depth east]}] [expr {$height - [dict get $depth north]}]]]

  # each edge strip, less its notches
  foreach side {west east south north} length [list $height $height $width $width] {
    set strip [dict get $depth $side]
    if {$strip == 0} {
      continue
    }
    set from 0.0
    foreach notch [lsort -real -index 0 [dict get $notches [list $layer $side]]] {
      lassign $notch start end
      if {$start > $from} {
        lappend pieces($side) [list $from $start]
      }
      set from [expr {max($from, $end)}]
    }
    if {$from < $length} {
      lappend pieces($side) [list $from $length]
    }
    foreach piece $pieces($side) {
      lassign $piece start end
      switch $side {
        west { lappend rects [list 0 $start $strip $end] }
        east { lappend rects [list [expr {$width - $strip}] $start $width $end] }
        south { lappend rects [list $start 0 $end $strip] }
        north { lappend rects [list $start [expr {$height - $strip}] $end $height] }
      }
    }
  }
  array unset pieces
  foreach rect $rects {
    puts $lef "     RECT  [join [lmap value $rect { format %.3f $value }]] ;"
  }
}
puts $lef "  END"
puts $lef "END $level"
puts $lef "END LIBRARY"
close $lef
