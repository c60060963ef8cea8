# the README's picture of the routed cluster: openroad -exit flow/common/readme_picture.tcl,
# with PICTURE_DEF naming the routed DEF, PICTURE_PNG the picture and PICTURE_LANE_DEF
# the lane's routed DEF (build/pme_lane/final.def if unset)
source flow/common/platform.tcl
source flow/common/load.tcl
source flow/top/settings.tcl
source flow/top/common.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $lef_dir/fakeram7_128x64.lef] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set lanes [instances_of pme_lane]
set payload_buffers [instances_of fakeram_256x128]
set report_buffers [instances_of fakeram_256x64]

# clamps by the lane that drives them
set lane_clamps [dict create]
foreach inst [[block] getInsts] {
  if {![string match *.u_and.u_cell [$inst getName]]} {
    continue
  }
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "pme_lane"} {
      dict lappend lane_clamps [[$iterm getInst] getName] $inst
    }
  }
}
if {[llength $lanes] != 4 || [llength $payload_buffers] != 4 || [llength $report_buffers] != 2 || [dict size $lane_clamps] != 4} {
  error "picture: expected 4 lanes, 4 payload and 2 report buffers and clamps on 4 lanes, found [llength $lanes],\
    [llength $payload_buffers], [llength $report_buffers] and clamps on [dict size $lane_clamps]"
}

# the lane's macros from its DEF, in lane coordinates
set lane_def [expr {[info exists ::env(PICTURE_LANE_DEF)] ? $::env(PICTURE_LANE_DEF) : "build/pme_lane/final.def"}]
set lane_macros {}
set lane_spares {}
set scale 1.0
set file [open $lane_def]
while {[gets $file line] >= 0 && ![string match "END COMPONENTS*" $line]} {
  if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units]} {
    set scale [expr {double([[block] getDbUnitsPerMicron]) / $def_units}]
  }
  if {[regexp {^\s*- (\S+) (fakeram\S*) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> name master x y orient]} {
    lappend lane_macros $name $master [expr {round($x * $scale)}] [expr {round($y * $scale)}] $orient
  } elseif {[regexp {^\s*- (spare_\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> name master x y orient]} {
    lappend lane_spares $name $master [expr {round($x * $scale)}] [expr {round($y * $scale)}] $orient
  }
}
close $file
if {[llength $lane_macros] != 5 * 5} {
  error "picture: expected the lane's 5 macros in $lane_def, found [expr {[llength $lane_macros] / 5}]"
}
if {[llength $lane_spares] == 0} {
  error "picture: no spare cells in $lane_def"
}

# the abstract shows none of the lane's macros and spare cells, so copies of them are
# placed in each lane instance for this picture only; the database on disk is never written
set lane_height [[[lindex $lanes 0] getMaster] getHeight]
set mirrored {N FS FS N FN S S FN}
foreach lane $lanes {
  lassign [$lane getLocation] lane_x lane_y
  set lane_orient [$lane getOrient]
  if {$lane_orient ni {R0 MX}} {
    error "picture: [$lane getName] is placed $lane_orient"
  }
  foreach {name master_name x y orient} [concat $lane_macros $lane_spares] {
    set master [[ord::get_db] findMaster $master_name]
    if {$lane_orient eq "MX"} {
      set y [expr {$lane_height - $y - [$master getHeight]}]
      set orient [dict get $mirrored $orient]
    }
    set copy [odb::dbInst_create [block] $master [$lane getName]/$name]
    $copy setOrient [dict get {N R0 FN MY FS MX S R180} $orient]
    $copy setLocation [expr {$lane_x + $x}] [expr {$lane_y + $y}]
    $copy setPlacementStatus FIRM
  }
}

proc box_center {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# labels: each lane's name in the free band between its banks and its pin edge, west of
# the pattern table, and a clamp label beside each lane's clamps
set bank_top 0
set table_x [[[lindex $lanes 0] getMaster] getWidth]
foreach {name master_name x y orient} $lane_macros {
  set master [[ord::get_db] findMaster $master_name]
  if {$master_name eq "fakeram_256x128"} {
    set bank_top [expr {max($bank_top, $y + [$master getHeight])}]
  } else {
    set table_x [expr {min($table_x, $x)}]
  }
}
set labels {}
foreach lane $lanes {
  lassign [$lane getLocation] lane_x lane_y
  set x [microns [expr {$lane_x + $table_x / 2}]]
  set y [microns [expr {($bank_top + $lane_height) / 2}]]
  if {[$lane getOrient] eq "MX"} {
    set y [expr {[microns $lane_height] - $y}]
  }
  set y [expr {[microns $lane_y] + $y}]
  lappend labels [$lane getName] $x $y white 28
  lappend labels $lane_power_net $x [expr {$y - 10.0}] white 14

  set clamps [dict get $lane_clamps [$lane getName]]
  set x [expr {[tcl::mathop::+ {*}[lmap clamp $clamps { lindex [box_center $clamp] 0 }]] / [llength $clamps]}]
  set box [$lane getBBox]
  set y [expr {[$lane getOrient] eq "R0" ? [microns [$box yMax]] - 3.0 : [microns [$box yMin]] + 3.0}]
  lappend labels clamps $x $y yellow 11
}
set die [[block] getDieArea]
lassign [list [microns [$die xMax]] [microns [$die yMax]]] die_width die_height
lappend labels spine [expr {$die_width / 2}] [expr {$die_height / 2}] white 18
lappend labels $power_net [expr {$die_width / 2}] [expr {$die_height / 2 - 7.0}] white 14
set version_cells [lsearch -all -inline -glob [lmap inst [[block] getInsts] { $inst getName }] spare_version_*]
if {[llength $version_cells] != 4} {
  error "picture: expected 4 spare version ties, found [llength $version_cells]"
}
set version_center [box_center [[block] findInst [lindex $version_cells 0]]]
lappend labels "version cells" [lindex $version_center 0] [expr {[lindex $version_center 1] + 3.0}] magenta 10
foreach inst $payload_buffers {
  lappend labels "payload [name_index [$inst getName]]" {*}[box_center $inst] white 10
}
foreach inst $report_buffers {
  lappend labels "report [name_index [$inst getName]]" {*}[box_center $inst] white 10
}

# labels and highlights exist only in the GUI, which runs offscreen for this
proc draw {} {
  gui::set_display_controls Layers/* visible false
  gui::set_display_controls Nets/* visible false
  gui::set_display_controls Blockages/* visible false
  gui::set_display_controls {Shape Types/*} visible false
  gui::set_display_controls Instances/Physical/* visible false
  gui::set_display_controls Misc/Instances/* visible false

  # SRAMs in cyan, clamps in yellow, spare cells and the version field's cells in magenta and
  # the top's other cells in dark green, since cells this small are drawn only when highlighted
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[string match fakeram* [$master getName]]} {
      gui::highlight_inst $name 2
    } elseif {[string match spare_* [lindex [split $name /] end]] || [string match u_tap.g_version* $name]} {
      gui::highlight_inst $name 3
    } elseif {[$master getType] eq "CORE"} {
      gui::highlight_inst [$inst getName] [expr {[string match *.u_and.u_cell [$inst getName]] ? 1 : 5}]
    }
  }

  foreach {text x y color size} $::labels {
    add_label -position [list $x $y] -color $color -size $size $text
  }
  save_image -area [list 0 0 $::die_width $::die_height] -width 1100 [file normalize $::env(PICTURE_PNG)]
}

# a picture that cannot be written is only a warning of save_image
file delete $::env(PICTURE_PNG)
gui::show draw false
if {![file exists $::env(PICTURE_PNG)]} {
  error "picture: $::env(PICTURE_PNG) was not written"
}
