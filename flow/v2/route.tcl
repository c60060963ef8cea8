source flow/common/platform.tcl
source flow/common/load.tcl
source flow/top/settings.tcl
source flow/top/common.tcl
source flow/v2/settings.tcl

# scratch session: every net but the changed ones is held as special wiring, so that the
# router sees it as fixed metal and moves none of it
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_lef $::env(TOP_LANE_LEF)
read_def $v2_dir/patched.def
set block [block]

set changed [split [string trim [read [open $v2_dir/changed_nets.txt]]] "\n"]
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "v2: no changed net $name"
  }
  if {[$net getWire] ne "NULL"} {
    error "v2: changed net $name still has wiring"
  }
}

set held 0
set shapes 0
set item [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net getName] in $changed} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $item begin $wire
  while {[$item next $shape]} {
    set box [$shape getBox]
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set own [$via getBBox]
      odb::dbSBox_create $swire $via [expr {[$box xMin] - [$own xMin]}] [expr {[$box yMin] - [$own yMin]}] NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "v2: $held nets held as special wiring, $shapes shapes"

set_routing_layers -signal $v2_min_layer-$v2_max_layer
global_route -congestion_report_file $v2_dir/route_congestion.rpt
detailed_route -bottom_routing_layer $v2_min_layer -top_routing_layer $v2_max_layer \
  -output_drc $v2_dir/route_drc.rpt -droute_end_iter 64 -verbose 1
write_def $v2_dir/scratch.def
