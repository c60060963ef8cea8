source flow/common/platform.tcl
source flow/common/load.tcl
source flow/lane/settings.tcl

# one corner a session, since with several loaded every view gets the slow
# clock-to-output; ABSTRACT_CORNER is slow, typical or fast
set corner $::env(ABSTRACT_CORNER)
set kit [dict get {slow SS typical TT fast FF} $corner]
load_views $kit
read_db $build_dir/final.odb

# the views leave out the input driver, which write_timing_model would count into every arc
set ::no_driving_cell 1
set ::clock_tree_built 1
load_constraints $sdc_file func
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $rc_rules
write_timing_model -library_name pme_lane_$corner $build_dir/pme_lane_$corner.lib

# the lane's own M6 obstructions are the bands left to the top, so the abstract keeps
# them open and closes the rest of M6
if {$corner eq "slow"} {
  set bands {}
  foreach obstruction [[block] getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M6"} {
      lappend bands [list [microns [$box yMin]] [microns [$box yMax]]]
      odb::dbObstruction_destroy $obstruction
    }
  }
  set die [[block] getDieArea]
  set closed_m6 {}
  set y [microns [$die yMin]]
  foreach band [lsort -real -index 0 $bands] {
    lassign $band band_y0 band_y1
    lappend closed_m6 [list [microns [$die xMin]] $y [microns [$die xMax]] $band_y0]
    set y $band_y1
  }
  lappend closed_m6 [list [microns [$die xMin]] $y [microns [$die xMax]] [microns [$die yMax]]]

  # merged obstructions hide the pin row, where the pins sit 0.096 um apart, so the
  # abstract takes the exact shapes within 2 um of the edges
  proc text_of {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
  }
  write_abstract_lef -bloat_factor 0 -edge_detail 2.0 $build_dir/abstract_exact.lef
  set layer ""

  # pin shapes and obstructions of the exact abstract
  set pin_rects {}
  set obstructions {}
  set in_obs 0
  set pin ""
  foreach line [split [text_of $build_dir/abstract_exact.lef] \n] {
    if {[regexp {^  PIN (\S+)} $line -> pin]} {
      continue
    }
    if {[regexp {^  OBS} $line]} {
      set in_obs 1
      continue
    }
    if {[regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
      continue
    }
    if {[regexp {^\s+RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+) ;} $line -> x0 y0 x1 y1]} {
      if {$in_obs} {
        dict lappend obstructions $layer [list $x0 $y0 $x1 $y1]
      } else {
        lappend pin_rects [list $pin $layer $x0 $y0 $x1 $y1]
      }
    }
  }

  # a shape that overlaps one signal pin on its layer is that pin's own wire, so it joins
  # the pin's port instead of blocking the way in; the closed interior of a layer
  # overlaps the supply pins too and stays an obstruction
  set pin_extra {}
  foreach layer [dict keys $obstructions] {
    set kept {}
    foreach rect [dict get $obstructions $layer] {
      lassign $rect x0 y0 x1 y1
      set owners {}
      foreach pin_rect $pin_rects {
        lassign $pin_rect name pin_layer px0 py0 px1 py1
        if {$pin_layer eq $layer && $x0 < $px1 && $px0 < $x1 && $y0 < $py1 && $py0 < $y1} {
          lappend owners $name
        }
      }
      set owners [lsort -unique $owners]
      if {[llength $owners] == 1 && [lindex $owners 0] ni [list $power_net $ground_net]} {
        dict lappend pin_extra [lindex $owners 0] [list $layer $rect]
      } else {
        lappend kept $rect
      }
    }
    dict set obstructions $layer $kept
  }

  # an IR analysis of the top feeds a block's current into each pin shape at its
  # middle, so one shape an M6 strap puts the lane's whole load on its centre line;
  # each strap is written as the pieces around the lane's own M5 straps, where its
  # current enters in the layout
  set m5 [[ord::get_db_tech] findLayer M5]
  set feeds {}
  foreach net_name [list $power_net $ground_net] {
    set centers {}
    foreach swire [[[block] findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $m5 && [$box getDY] > [$box getDX]} {
          lappend centers [expr {([$box xMin] + [$box xMax]) / 2.0 / [[block] getDbUnitsPerMicron]}]
        }
      }
    }
    dict set feeds $net_name [lsort -real -unique $centers]
  }
  proc strap_pieces {centers x0 x1} {
    set inside [lmap x $centers { expr {$x > $x0 && $x < $x1 ? $x : [continue]} }]
    set cuts [list $x0]
    foreach left [lrange $inside 0 end-1] right [lrange $inside 1 end] {
      lappend cuts [format %.3f [expr {($left + $right) / 2.0}]]
    }
    lappend cuts $x1
    set pieces {}
    foreach left [lrange $cuts 0 end-1] right [lrange $cuts 1 end] {
      lappend pieces [list $left $right]
    }
    return $pieces
  }

  set lef [open $build_dir/pme_lane.lef w]
  set pin ""
  set split 0
  foreach line [split [text_of $build_dir/abstract_exact.lef] \n] {
    if {[regexp {^  OBS} $line]} {
      break
    }
    regexp {^  PIN (\S+)} $line -> pin
    regexp {^\s+LAYER (\S+) ;} $line -> layer
    if {[dict exists $feeds $pin] && $layer eq "M6"
        && [regexp {^(\s+)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+) ;} $line -> indent x0 y0 x1 y1]
        && $x1 - $x0 > 2 * $m5_strap_pitch} {
      foreach piece [strap_pieces [dict get $feeds $pin] $x0 $x1] {
        puts $lef "${indent}RECT  [lindex $piece 0] $y0 [lindex $piece 1] $y1 ;"
      }
      incr split
      continue
    }
    if {$line eq "    END" && [dict exists $pin_extra $pin]} {
      foreach shape [dict get $pin_extra $pin] {
        lassign $shape layer rect
        puts $lef "      LAYER $layer ;"
        puts $lef "        RECT  [join $rect] ;"
      }
      dict unset pin_extra $pin
    }
    puts $lef $line
  }
  puts $lef "  OBS"
  dict set obstructions M6 {}
  dict for {layer rects} $obstructions {
    puts $lef "    LAYER $layer ;"
    if {$layer eq "M6"} {
      foreach rect $closed_m6 {
        puts $lef [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}$rect]
      }
    }
    foreach rect $rects {
      puts $lef "     RECT  [join $rect] ;"
    }
  }
  puts $lef "  END"
  puts $lef "END pme_lane"
  puts $lef "END LIBRARY"
  close $lef
  if {$split == 0} {
    error "abstract: no M6 supply strap was split"
  }
  puts "abstract: $split M6 supply straps written as pieces around the M5 straps"
  file delete $build_dir/abstract_exact.lef
}
