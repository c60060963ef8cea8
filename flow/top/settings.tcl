set design pme_cluster
set build_dir [expr {[info exists ::env(TOP_BUILD_DIR)] ? $::env(TOP_BUILD_DIR) : "build/pme_cluster"}]
set sdc_file constraints/pme_cluster.sdc
set power_net VDD
set lane_power_net VDD_LANE
set ground_net VSS

# views: the top's own macros, then the lane's abstract and timing view
set macro_names {fakeram_256x128 fakeram_256x64}
set macro_libs [lmap name $macro_names { string cat $lib_dir/$name.lib }]
set macro_lefs [lmap name $macro_names { string cat $lef_dir/$name.lef }]
set sram_libs $macro_libs
lappend macro_lefs $::env(TOP_LANE_LEF)
if {[info exists ::env(TOP_LANE_LIB)] && $::env(TOP_LANE_LIB) ne ""} {
  lappend macro_libs $::env(TOP_LANE_LIB)
}

# synthesis
set slvt_share_max 0.28
# the reset synchronizer and the TAP stay off the chains, so they may use the kit's
# flops with an asynchronous reset or a falling edge, which have no scan twin
set top_dont_use_cells [lsearch -all -inline -not -regexp $dont_use_cells {^(DFFASR|DFFLQ)}]

# floorplan
# the channel is two row halos wide, so no row is left between the lane columns
set lane_channel 5.4
set macro_halo_y 1.08
# lanes sit on whole sites and on M5 tracks (0.054 and 0.048 um)
set lane_step 0.432
set clamp_band 5.4
# share of the spine's free area taken by the synthesized cells, before scan and repair;
# at 0.5 the spine kept the payload macros' height and the router could not clear the
# east lanes' tuple pins, which lie 5.4 um below payload buffer 3
set spine_utilization 0.35
set clamp_rows 6
set payload_gap 30.24
set ingress_strip 20.0
set merge_strip 20.0
set egress_strip 16.2
# the two report buffers stand apart, since their M4 pins meet at a shared edge
set report_gap 1.08
set tap_distance 25
set row_min_width 14
set pin_margin 1.0
set pin_layer_horizontal M4
set pin_layer_vertical M5
set scan_excluded {u_power_seq.iso_en_q* u_tap.*}

# power grid
set rail_width 0.018
set macro_strap_width 0.12
set macro_strap_pitch 2.16
# M6 over the buffers only as often as joining M5 to M7 needs, since only M6 runs east-west
# over them for the buses that cross the spine
set macro_m6_width 0.288
set macro_m6_pitch 16.2
set m7_strap_width 0.544
# VDD and VSS straps every 3.6 um on M7, since the 18 nm rails and their via stacks up to
# M7 set most of the drop in the spine
set m7_strap_pitch 3.6
# M8 at its widest, two nets a region and 1.0 um apart as wide straps need; M9 carries all
# three nets, a set every 10 um so that the bump columns, 50 um apart, see alike straps
set m8_strap_width 2.0
set m8_strap_pitch 6.0
set m9_strap_width 2.32
set m9_strap_pitch 10.0
set m9_strap_offset 1.0
# the lanes' grid keeps the spine's grid this far from the channel; over the lanes M7
# straps every 10.8 um suffice, since the lanes' M6 pins carry their current, and leave
# M7 to the top's signals that reach the open M6 bands
set lane_grid_reach 2.8
set lane_m7_strap_pitch 10.8
# V6 cuts 45 nm apart, V8 cuts as the GDS wants them
set m6_m7_cut_pitch {0.34 0.08}
set m8_m9_cut_pitch 0.114
# room between a port pin and the nearest via stack of the grid
set port_pin_clearance 0.1
# extraction rules' resistance, which the platform leaves out above M7
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3
set bump_pitch 50.0
set bump_pad 16.0
set supply_volts 0.63

# placement
set min_routing_layer M2
set max_routing_layer M7
set place_density 0.55
set scan_chain_count 4
set scan_last_excluded {*_sync.first_q*}

# clock tree and repair
set cts_root_buffer BUFx12_ASAP7_75t_R
set cts_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set cts_max_skew 40
set small_tree_buffer BUFx4_ASAP7_75t_R
set setup_margin 10
set hold_margin 10

# routing
set min_clock_layer M4
set routing_adjustment 0.25
set fill_cells {FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_SL DECAPx*_ASAP7_75t_L DECAPx*_ASAP7_75t_R DECAPx*_ASAP7_75t_SL}

# spare cells (specification, Spare cells): the netlist's most used plain flop, NAND2,
# NOR2, inverter, buffer, AOI and OAI, and a tie of each polarity, in groups at the
# points of a regular grid over the core that its rows can hold
set spare_group_cells {
  DFFHQNx1_ASAP7_75t_R 2 NAND2x1_ASAP7_75t_R 2 NOR2x1_ASAP7_75t_R 2 INVx1_ASAP7_75t_R 2
  BUFx2_ASAP7_75t_R 1 AOI21x1_ASAP7_75t_R 1 OAI22x1_ASAP7_75t_R 1 TIEHIx1_ASAP7_75t_R 1
  TIELOx1_ASAP7_75t_R 1
}
set spare_pitch 12.15
set spare_groups 134
# the distance from any standard cell to its nearest group that the grid must keep
set spare_reach 40.0
# the IDCODE's version field (bits 31:28), one kept AND gate a bit in bit order, and the
# first bit's number
set version_gates {u_tap.g_version*.u_bit.u_gate}
set version_first_bit 28
