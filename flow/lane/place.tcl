source flow/common/platform.tcl
source flow/common/load.tcl
source flow/common/scan.tcl
source flow/common/spares.tcl
source flow/common/reports.tcl
source flow/lane/settings.tcl

load_stage $build_dir/pdn.odb $sdc_file func
layout_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer

global_placement -timing_driven -density $place_density

# scan chains by location, a buffer at each port, slew and load repair, legal sites
stitch_scan_chains $scan_chain_count scan_in scan_out $sync_first_stages
buffer_ports -buffer_cell $port_buffer
estimate_parasitics -placement
repair_design
# spare groups at their grid points, legalised with the rest and locked from here on
insert_spare_groups $spare_group_cells $spare_pitch $spare_pitch $spare_groups clk_core
detailed_placement
lock_spare_cells
check_placement -verbose

# reports at the slow corner, ideal clocks, before the tree
estimate_parasitics -placement
report_stage $build_dir/placed
report_step_loop $build_dir/placed_step_loop.rpt $step_loop

save_stage placed
write_verilog $build_dir/placed.v
