source flow/common/platform.tcl
source flow/common/load.tcl
source flow/common/reports.tcl
source flow/top/settings.tcl
source flow/top/common.tcl

load_top_corner_views
read_db $build_dir/cts.odb
set ::clock_tree_built 1
load_constraints $sdc_file func
# scan_en is left free in the flow, so that the shift paths are timed and get hold repair
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
layout_dont_use
keep_clamps

# M2 to M7; over the lanes the top's signals keep to the open M6 bands of the abstract,
# since between the lanes' own wires elsewhere it leaves gaps that the router would take
set m6 [[ord::get_db_tech] findLayer M6]
foreach lane [instances_of pme_lane] {
  set master [$lane getMaster]
  set height [$master getHeight]
  set taken {}
  foreach obstruction [$master getObstructions] {
    if {[$obstruction getTechLayer] eq $m6} {
      lappend taken [list [$obstruction yMin] [$obstruction yMax]]
    }
  }
  set bands {}
  set top 0
  foreach span [lsort -integer -index 0 $taken] {
    lassign $span y0 y1
    if {$y0 > $top + [dbu 1.0]} {
      lappend bands [list $top $y0]
    }
    set top [expr {max($top, $y1)}]
  }
  # the blockage stops a micron short of the pin row, where wires into the pins climb to M6
  set box [$lane getBBox]
  set y_low 0
  set pin_row [expr {$height - [dbu 1.0]}]
  foreach span [concat $bands [list [list $pin_row $height]]] {
    lassign $span band_y0 band_y1
    if {$band_y0 > $y_low} {
      if {[$lane getOrient] eq "MX"} {
        set y0 [expr {[$box yMax] - $band_y0}]
        set y1 [expr {[$box yMax] - $y_low}]
      } else {
        set y0 [expr {[$box yMin] + $y_low}]
        set y1 [expr {[$box yMin] + $band_y0}]
      }
      odb::dbObstruction_create [block] $m6 [$box xMin] $y0 [$box xMax] $y1
    }
    set y_low $band_y1
  }
  puts "route: [$lane getName] keeps [llength $bands] open M6 bands"
}
# no cut of the top inside a lane: the abstract gives the lane's metal but not its cuts, and a
# top V4 dropped on a pin's M5 beside the lane's own V4 broke the cut spacing; the pins are
# reached on M5 across the lane's edge
foreach lane [instances_of pme_lane] {
  set box [$lane getBBox]
  foreach name {V2 V3 V4 V5} {
    odb::dbObstruction_create [block] [[ord::get_db_tech] findLayer $name] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -congestion_report_file $build_dir/route_congestion.rpt

# repair on the global routes, then route them again where cells moved
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
# extraction of the detailed routes reads hold up to 6 ps below the global routes' estimate
repair_timing -hold -hold_margin [expr {$hold_margin + 10}]
# repair can take a port buffer out again
buffer_missed_inputs BUFx2_ASAP7_75t_R
detailed_placement
check_placement
global_route -congestion_report_file $build_dir/route_congestion.rpt
repair_antennas
estimate_parasitics -global_routing
report_stage $build_dir/global_route

detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -output_drc $build_dir/route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas

# every row filled, taps kept
filler_placement $fill_cells
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $lane_power_net -inst_pattern {^u_lane[0-9]$} -pin_pattern {^VDD(_LANE)?$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect
check_placement

# the database and DEF before extraction, which drops the router's patches
save_stage final
write_verilog $build_dir/final.v

extract_parasitics -for_timing -ext_model_file $rc_rules
report_stage $build_dir/final
