source flow/common/platform.tcl
source flow/common/load.tcl
source flow/top/settings.tcl
source flow/top/common.tcl
source flow/v2/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_lef $::env(TOP_LANE_LEF)
read_db $base_odb
set block [block]

# taps, each held to its expected driver
set changed {}
foreach {name net_name master} $v2_taps {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "v2: no net $net_name for $name"
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [[[$iterm getInst] getMaster] getName]
    }
  }
  if {$drivers ne [list $master]} {
    error "v2: $net_name ($name) is driven by $drivers, not $master"
  }
  set tap($name) $net
  lappend changed $net_name
}

# nearest group of spares to a tap's driver, all of whose cells are still tied
proc group_is_free {group} {
  foreach inst [[block] getInsts] {
    if {![string match ${group}_* [$inst getName]] || [string match *_tie* [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        continue
      }
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] ne "${group}_tie_lo"} {
        return 0
      }
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![string match TIE* [[$inst getMaster] getName]]} {
        return 0
      }
    }
  }
  return 1
}

proc nearest_group {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
    }
  }
  set best {}
  foreach inst [[block] getInsts] {
    if {![regexp {^(spare_g\d+)_dffhqn0$} [$inst getName] -> group]} {
      continue
    }
    lassign [$inst getLocation] gx gy
    lappend best [list [expr {abs($gx - $x) + abs($gy - $y)}] $group]
  }
  foreach entry [lsort -integer -index 0 $best] {
    lassign $entry distance group
    if {[group_is_free $group]} {
      return [list $group [microns $distance]]
    }
  }
  error "v2: no free spare group"
}

foreach {place tap_name} $v2_groups {
  lassign [nearest_group $tap($tap_name)] group distance
  set group_of($place) $group
  [$block findNet ${group}_tie_lo] setDoNotTouch 0
  lappend changed ${group}_tie_lo
  puts [format "v2: %s group %s, %.1f um from the driver of %s" $place $group $distance $tap_name]
}

# new nets
proc v2_net {name} {
  global tap
  if {[info exists tap($name)]} {
    return $tap($name)
  }
  set net [[block] findNet v2_$name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] v2_$name]
  }
  return $net
}

# spares connected as the table says
set used {}
foreach {place kind pins} $v2_cells {
  set inst [$block findInst $group_of($place)_$kind]
  if {$inst eq "NULL"} {
    error "v2: no spare $group_of($place)_$kind"
  }
  $inst setDoNotTouch 0
  foreach {pin name} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "v2: [$inst getName] has no pin $pin"
    }
    $iterm disconnect
    $iterm connect [v2_net $name]
    if {"v2_$name" ni $changed && ![info exists tap($name)]} {
      lappend changed v2_$name
    }
  }
  $inst setDoNotTouch 1
  lappend used [$inst getName]
  puts "v2: [$inst getName] [[$inst getMaster] getName] $pins"
}

foreach {inst_name pin name} $v2_moves {
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "v2: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {[$old getName] ni $changed} {
    lappend changed [$old getName]
  }
  $iterm disconnect
  $iterm connect [v2_net $name]
  puts "v2: $inst_name/$pin from [$old getName] to v2_$name"
}

# version bits that differ from the base: a bit that changes frees its own tie, which has
# the value that a bit changing the other way needs, so such bits trade ties and every tie
# keeps a load; a bit left without a partner moves to the spare tie beside its gate
set gates [lsort [lmap inst [$block getInsts] {
  expr {[string match $version_gates [$inst getName]] ? [$inst getName] : [continue]}
}]]
if {[llength $gates] != 4} {
  error "v2: expected 4 version gates, found [llength $gates]"
}
proc tie_level {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [string match TIEHI* [[[$iterm getInst] getMaster] getName]]
    }
  }
  error "v2: [$net getName] has no tie"
}
set moving {}
foreach gate_name $gates {
  set bit [expr {$version_first_bit + [lsearch -exact $gates $gate_name]}]
  set wanted [expr {($v2_version >> ($bit - $version_first_bit)) & 1}]
  set input [[$block findInst $gate_name] findITerm B]
  if {[tie_level [$input getNet]] != $wanted} {
    lappend moving [list $bit $gate_name $wanted [$input getNet]]
  }
}
set targets {}
set freed {}
foreach entry $moving {
  lappend freed [lindex $entry 3]
}
foreach entry $moving {
  lassign $entry bit gate_name wanted old
  set target ""
  foreach net $freed {
    if {[tie_level $net] == $wanted} {
      set target $net
      set freed [lsearch -all -inline -not -exact $freed $net]
      break
    }
  }
  if {$target eq ""} {
    set spare [$block findInst spare_version_$bit]
    if {[string match TIEHI* [[$spare getMaster] getName]] != $wanted} {
      error "v2: spare_version_$bit does not tie $wanted"
    }
    set target [odb::dbNet_create $block v2_version_$bit]
    $spare setDoNotTouch 0
    [lindex [lmap iterm [$spare getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] connect $target
    $spare setDoNotTouch 1
    lappend used [$spare getName]
  }
  lappend targets $gate_name $target
  lappend changed [$old getName] [$target getName]
  puts "v2: $gate_name/B from [$old getName] to [$target getName], bit $bit is $wanted"
}
foreach {gate_name target} $targets {
  set gate [$block findInst $gate_name]
  $gate setDoNotTouch 0
  [$gate findITerm B] disconnect
  [$gate findITerm B] connect $target
  $gate setDoNotTouch 1
}

# the changed nets lose their wiring, and are routed again on their own
set changed [lsort -unique $changed]
foreach name $changed {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set out [open $v2_dir/used_spares.txt w]
puts $out [join $used "\n"]
close $out
set out [open $v2_dir/changed_nets.txt w]
puts $out [join $changed "\n"]
close $out
puts "v2: [llength $changed] nets changed: $changed"

write_db $v2_dir/patched.odb
write_def $v2_dir/patched.def
write_verilog $v2_dir/patched.v
