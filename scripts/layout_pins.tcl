# pins, supply wiring and obstructions of a routed database, written as JSON for
# scripts/check_lef.py
set database $::env(PINS_DATABASE)
set out $::env(PINS_OUT)
if {![file readable $database]} {
  puts "PINS FAIL: cannot read $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]

proc microns {value} {
  format %.4f [expr {double($value) / $::scale}]
}

proc box_json {layer box} {
  format {["%s", %s, %s, %s, %s]} $layer [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

set die [$block getDieArea]
set pins {}
foreach bterm [$block getBTerms] {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes [box_json [[$box getTechLayer] getName] $box]
    }
  }
  lappend pins [format {"%s": {"direction": "%s", "use": "%s", "boxes": [%s]}} \
    [$bterm getName] [$bterm getIoType] [$bterm getSigType] [join $boxes {, }]]
}

# special wiring of every supply net, vias left out
set supplies {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      lappend boxes [box_json [[$box getTechLayer] getName] $box]
    }
  }
  lappend supplies [format {"%s": {"use": "%s", "boxes": [%s]}} [$net getName] [$net getSigType] [join $boxes {, }]]
}

# routing obstructions that the layout itself holds
set obstructions {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  lappend obstructions [box_json [[$box getTechLayer] getName] $box]
}

set channel [open $out w]
puts $channel "{\"design\": \"[$block getName]\", \"die\": [box_json die $die],"
puts $channel " \"pins\": {[join $pins ",\n  "]},"
puts $channel " \"supplies\": {[join $supplies ",\n  "]},"
puts $channel " \"obstructions\": \[[join $obstructions ", "]\]}"
close $channel
puts "PINS [$block getName]: [llength $pins] pins, [llength $supplies] supply nets, [llength $obstructions] obstructions"
