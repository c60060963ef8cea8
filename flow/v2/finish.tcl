source flow/common/platform.tcl
source flow/common/load.tcl
source flow/common/reports.tcl
source flow/top/settings.tcl
source flow/top/common.tcl
source flow/v2/settings.tcl

# the spliced layout as the database, DEF and netlist of version 2, all written before
# extraction, which would drop the router's patches
load_top_corner_views
read_def $v2_dir/final.def
# a DEF holds no core area, which the floorplan set to the die
[block] setCoreArea [[block] getDieArea]
write_db $v2_dir/final.odb
write_verilog $v2_dir/final.v

set ::clock_tree_built 1
load_constraints $sdc_file func
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $rc_rules
report_stage $v2_dir/final

# the new cells' paths
report_checks -path_delay max -through [get_nets v2_*] -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $v2_dir/final_change_setup.rpt
report_checks -path_delay min -through [get_nets v2_*] -group_path_count 10 -digits 1 > $v2_dir/final_change_hold.rpt
