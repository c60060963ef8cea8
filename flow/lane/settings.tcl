set design pme_lane
set build_dir build/pme_lane
set sdc_file constraints/pme_lane.sdc
set power_net VDD_LANE
set ground_net VSS

# synthesis
set slvt_share_max 0.28

# floorplan
set utilization 0.52
set aspect_ratio 0.9
set core_margin 1.08
set macro_halo 2.16
set bank_column 21.6
set table_channel 10.8
set tap_distance 25
set pin_layer M5
set pin_layer_horizontal M4
set pin_corner 2.0

# horizontal M6 bands kept for the top's buses, a third of the lane's height
set m6_band_count 3
set m6_band_share 0.3333

# power grid
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 5.4
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_strap_pitch 5.4
set via_cut_pitch 0.078
# room between a macro's signal pins and the nearest supply via to its M4 bars
set macro_pin_clearance 0.1

# spare cells (specification, Spare cells): the netlist's most used plain flop, NAND2,
# NOR2, inverter, buffer, AOI and OAI, and a tie of each polarity, in groups at the
# points of a regular grid over the core that its rows can hold
set spare_group_cells {
  DFFHQNx1_ASAP7_75t_R 2 NAND2x1_ASAP7_75t_R 2 NOR2x1_ASAP7_75t_R 2 INVx1_ASAP7_75t_R 2
  BUFx2_ASAP7_75t_R 1 AOI21x1_ASAP7_75t_R 1 OAI22x1_ASAP7_75t_R 1 TIEHIx1_ASAP7_75t_R 1
  TIELOx1_ASAP7_75t_R 1
}
set spare_pitch 12.69
set spare_groups 59
# the distance from any standard cell to its nearest group that the grid must keep
set spare_reach 25.0

# placement
set place_density 0.62
set scan_chain_count 4
set port_buffer BUFx2_ASAP7_75t_R
# first stages of synchronizers, which no chain may end on
set sync_first_stages {*.first_q*}

# the step loop's four cycles, from and to instance patterns (empty for any register)
set step_loop {
  {issue {} {*.u_sram.u_macro}}
  {read {*.u_sram.u_macro} {u_bank_*$*}}
  {select {u_bank_*$*} {u_select.*}}
  {write {u_select.*} {u_context.*}}
}

# clock tree and repair
set cts_root_buffer BUFx12_ASAP7_75t_R
set cts_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set cts_max_skew 30
set setup_margin 10
set hold_margin 10

# routing
set min_routing_layer M2
set max_routing_layer M6
set min_clock_layer M4
set routing_adjustment 0.25
set fill_cells {FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_SL DECAPx*_ASAP7_75t_L DECAPx*_ASAP7_75t_R DECAPx*_ASAP7_75t_SL}
