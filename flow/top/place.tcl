source flow/common/platform.tcl
source flow/common/load.tcl
source flow/common/scan.tcl
source flow/common/spares.tcl
source flow/top/settings.tcl
source flow/top/common.tcl

load_stage $build_dir/pdn.odb $sdc_file func
layout_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer
# the version field's gates and ties stay as synthesis made them
keep_version_cells $version_gates

# timing-driven placement keeps the sizes that its own repair chose, so the clamps are kept first
keep_clamps
global_placement -timing_driven -density $place_density

# scan: the top's own chains by location; the lane chains reach their ports through the clamps in the RTL
# stitching and port buffering connect to the clamps' outputs, which a kept cell refuses
keep_clamps 0
stitch_scan_chains $scan_chain_count scan_in scan_out $scan_last_excluded

estimate_parasitics -placement
buffer_ports
buffer_missed_inputs BUFx2_ASAP7_75t_R
keep_clamps
repair_design
puts "place: setup wns before timing repair [sta::format_time [sta::worst_slack_cmd max] 1] ps"
repair_timing -setup
# repair can take a port buffer out again
buffer_missed_inputs BUFx2_ASAP7_75t_R
# spare groups at their grid points and a spare tie beside each version gate, legalised
# with the rest and locked from here on
insert_spare_groups $spare_group_cells $spare_pitch $spare_pitch $spare_groups clk_core
insert_version_ties $version_gates $version_first_bit
detailed_placement
lock_spare_cells
global_connect
check_placement

# timing at the slow corner
estimate_parasitics -placement
set report $build_dir/place_timing.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
puts "place: setup wns [sta::format_time [sta::worst_slack_cmd max] 1] ps, tns [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
puts "place: hold wns [sta::format_time [sta::worst_slack_cmd min] 1] ps"
report_utilization place

save_stage placed
