# version 2's change on the routed top: openroad -exit flow/v2/picture.tcl, with
# PICTURE_PNG naming the picture; the used spares, the other spares and the changed nets'
# wires each in a colour of their own
source flow/common/platform.tcl
source flow/common/load.tcl
source flow/top/settings.tcl
source flow/top/common.tcl
source flow/v2/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $lef_dir/fakeram7_128x64.lef] {
  read_lef $lef
}
read_def $v2_dir/final.def

set used [split [string trim [read [open $v2_dir/used_spares.txt]]] "\n"]
set changed [split [string trim [read [open $v2_dir/changed_nets.txt]]] "\n"]
foreach name [concat $used $changed] {
  if {[[block] findInst $name] eq "NULL" && [[block] findNet $name] eq "NULL"} {
    error "picture: no cell or net $name"
  }
}

# the area of the used spare groups and the new nets, with a margin; the version ties sit
# beside the TAP, far from the rest, and are left out of the frame
set x0 1e9
set y0 1e9
set x1 -1e9
set y1 -1e9
foreach name $changed {
  if {![string match v2_* $name] || [string match v2_version_* $name]} {
    continue
  }
  foreach iterm [[[block] findNet $name] getITerms] {
    set box [[$iterm getInst] getBBox]
    set x0 [expr {min($x0, [microns [$box xMin]])}]
    set y0 [expr {min($y0, [microns [$box yMin]])}]
    set x1 [expr {max($x1, [microns [$box xMax]])}]
    set y1 [expr {max($y1, [microns [$box yMax]])}]
  }
}
set frame [list [expr {$x0 - 6.0}] [expr {$y0 - 6.0}] [expr {$x1 + 6.0}] [expr {$y1 + 6.0}]]

# a label under each used group
set labels {}
foreach group [lsort -unique [lmap name $used { expr {[regexp {^(spare_g\d+)_} $name -> group] ? $group : [continue]} }]] {
  set box [[[block] findInst ${group}_dffhqn0] getBBox]
  lappend labels $group [microns [$box xMin]] [expr {[microns [$box yMin]] - 1.5}] white
}

proc draw {} {
  gui::set_display_controls Layers/* visible false
  gui::set_display_controls Nets/* visible false
  gui::set_display_controls Blockages/* visible false
  gui::set_display_controls {Shape Types/*} visible false
  gui::set_display_controls Instances/Physical/* visible false
  gui::set_display_controls Misc/Instances/* visible false

  # used spares in green, the other spares in magenta and the changed nets in yellow; the
  # base's cells are left dark, since cells this small are drawn only when highlighted
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {$name in $::used} {
      gui::highlight_inst $name 0
    } elseif {[string match spare_* $name]} {
      gui::highlight_inst $name 3
    }
  }
  foreach name $::changed {
    if {[[[block] findNet $name] getWire] ne "NULL"} {
      gui::highlight_net $name 1
    }
  }
  foreach {text x y color} $::labels {
    add_label -position [list $x $y] -color $color -size 12 $text
  }
  save_image -area $::frame -width 700 [file normalize $::env(PICTURE_PNG)]
}

# a picture that cannot be written is only a warning of save_image
file delete $::env(PICTURE_PNG)
gui::show draw false
if {![file exists $::env(PICTURE_PNG)]} {
  error "picture: $::env(PICTURE_PNG) was not written"
}
