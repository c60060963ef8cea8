# DFFHQNx1..3 become SDFHx1..3 of the same flavour; the kit has no scan flop with an
# asynchronous reset, so such flops are left as they are and reported
proc swap_scan_flops {enable_port} {
  set block [block]
  set db [ord::get_db]
  set enable [[$block findBTerm $enable_port] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $name -> size flavour]
        || [string match spare_* [$inst getName]]} {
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
  set left [llength [lsearch -all -regexp [lmap inst [$block getInsts] { [$inst getMaster] getName }] {^(DFF|ASYNC)}]]
  puts "scan: $swapped flops swapped, $left plain flops left"
  return $swapped
}

# chains by location: the core is cut into vertical strips of equal flop count, and each
# chain runs down the west half of its strip and back up the east half, so that it
# starts and ends near the pins on the north edge
proc stitch_scan_chains {count in_port out_port {last_excluded {}}} {
  set block [block]
  set flops {}
  foreach inst [$block getInsts] {
    # spare cells stay off the chains, so that the chains keep their lengths
    if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
      lassign [$inst getLocation] x y
      lappend flops [list $inst $x $y]
    }
  }
  set flops [lsort -integer -index 1 $flops]
  set total [llength $flops]
  set lengths {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set strip [lrange $flops $first $last]
    set half [expr {[llength $strip] / 2}]
    set down [lsort -integer -decreasing -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set up [lsort -integer -increasing -index 2 [lrange $strip $half end]]
    set order [lmap flop [concat $down $up] { lindex $flop 0 }]

    # a chain must not end on the first stage of a synchronizer: the last flop that may
    # end it moves to the end
    set last [expr {[llength $order] - 1}]
    while {$last >= 0 && [name_matches [[lindex $order $last] getName] $last_excluded]} {
      incr last -1
    }
    if {$last >= 0 && $last < [llength $order] - 1} {
      set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
    }

    set net [[$block findBTerm "${in_port}\[$chain\]"] getNet]
    foreach inst $order {
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
    }
    connect_output_port "${out_port}\[$chain\]" $net
    lappend lengths [llength $order]
  }
  puts "scan: $count chains of [join $lengths {, }] flops"
  return $lengths
}

proc name_matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# moves an output port onto a net; the buffers and tie cells that drove the port
# before are removed once they drive nothing
proc connect_output_port {port net} {
  set bterm [[block] findBTerm $port]
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  if {$old ne "NULL" && $old ne $net} {
    remove_dead_net $old
  }
}

proc remove_dead_net {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    if {![regexp {^(TIE|BUF|INV)} [[$inst getMaster] getName]]} {
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dead_net $input
    }
  }
}
