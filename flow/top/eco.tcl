source flow/common/platform.tcl
source flow/common/load.tcl
source flow/common/reports.tcl
source flow/top/settings.tcl
source flow/top/common.tcl

load_top_corner_views
read_db $build_dir/final.odb
set ::clock_tree_built 1
load_constraints $sdc_file func
# scan_en is left free in the flow, so that the shift paths are timed and get hold repair
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
layout_dont_use
keep_clamps
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# drivers of the pins over the slew limit on the extracted wires, each made two sizes
# stronger where the library has them; the routes of the resized cells are done again
extract_parasitics -for_timing -ext_model_file $rc_rules
report_stage $build_dir/eco_before
with_output_to_variable text {
  report_check_types -max_slew -violators
}
set drivers {}
foreach line [split $text "\n"] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
    continue
  }
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    continue
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    set inst [get_cells -of_objects $driver]
    if {[get_full_name $inst] ni $drivers} {
      lappend drivers [get_full_name $inst]
    }
  }
}
remove_fillers
global_route -start_incremental
set resized 0
foreach name $drivers {
  # the clamps keep the cell that the UPF names
  if {[string match {*.u_and.u_cell} $name]} {
    continue
  }
  set master [get_property [get_cells $name] ref_name]
  if {![regexp {^(.*x)(\d+)(f?_ASAP7_75t_\w+)$} $master -> stem size tail]} {
    continue
  }
  set stronger {}
  foreach bigger [list [expr {$size + 1}] [expr {$size + 2}]] {
    if {[[ord::get_db] findMaster $stem$bigger$tail] ne "NULL"} {
      set stronger $stem$bigger$tail
    }
  }
  if {$stronger ne "" && [replace_cell $name [get_lib_cells */$stronger]]} {
    incr resized
  }
}
puts "eco: [llength $drivers] drivers of pins over the slew limit, $resized made stronger"
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $build_dir/eco_congestion.rpt

detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -output_drc $build_dir/eco_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas

filler_placement $fill_cells
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $lane_power_net -inst_pattern {^u_lane[0-9]$} -pin_pattern {^VDD(_LANE)?$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect
check_placement

# the database and DEF before extraction, which drops the router's patches
save_stage eco
write_verilog $build_dir/eco.v

extract_parasitics -for_timing -ext_model_file $rc_rules
report_stage $build_dir/eco
