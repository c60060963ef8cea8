source flow/common/platform.tcl
source flow/common/load.tcl
source flow/common/reports.tcl
source flow/top/settings.tcl
source flow/top/common.tcl

load_top_corner_views
read_db $build_dir/placed.odb
load_constraints $sdc_file func
layout_dont_use
keep_clamps
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
# scan_en is left free in the flow, so that the shift paths are timed and get hold repair
unset_case_analysis [get_ports scan_en]

# the tree is routed on M5, whose resistance is far below the platform's clock estimate
set_wire_rc -clock -layer M5

# the tree builder puts the SRAMs on the lanes' macro tree, which the lanes' own insertion
# delay holds back, so the SRAMs are taken off the clock here and hung on a leaf after it
set sram_clocks {}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ne "pme_lane"} {
    set pin [$inst findITerm clk]
    lappend sram_clocks $pin
    $pin disconnect
  }
}

# the lanes are balanced through their clock gates against the insertion delay of their
# timing view, so a lane's registers are clocked with the top's
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -max_skew $cts_max_skew

# each SRAM on a leaf buffer of its own, placed at its clock pin and fed like the nearest
# leaf of the register tree; an SRAM's clock pin takes about 23 fF, which on a shared leaf
# took that leaf's register pins to 81 ps of clock slew at the typical corner
set leaves {}
foreach inst [[block] getInsts] {
  if {[string match clkbuf_leaf_*_clk_core [$inst getName]]} {
    lappend leaves $inst
  }
}
set sram_leaf 0
foreach pin $sram_clocks {
  set box [[$pin getInst] getBBox]
  set best {}
  set distance inf
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
    set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
    if {$dx + $dy < $distance} {
      set distance [expr {$dx + $dy}]
      set best $leaf
    }
  }
  set buffer [odb::dbInst_create [block] [$best getMaster] clkbuf_sram_${sram_leaf}_clk_core]
  set net [odb::dbNet_create [block] clknet_sram_${sram_leaf}_clk_core]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  set pin_box [$pin getBBox]
  $buffer setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s on %s, beside %s, %.1f um away" [[$pin getInst] getName] [$buffer getName] [$best getName] \
    [microns $distance]]
  incr sram_leaf
}

# a clock port that still drives its registers straight gets a buffer of its own
foreach port {clk_core tck} {
  set net [[[block] findBTerm $port] getNet]
  set sinks [llength [$net getITerms]]
  if {$sinks > 1} {
    insert_buffer -net [$net getName] -buffer_cell $small_tree_buffer -buffer_name ${port}_root -net_name ${port}_root
    puts "cts: $port drove $sinks pins, buffered"
  }
}

# port budgets count from the mean arrival at the registers once the tree stands
set ::clock_tree_built 1
load_constraints $sdc_file func
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency_of_lanes $build_dir/cts_lanes.rpt
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
# hold buffers and weak flop outputs drive wires that routing lengthens, so slew and load
# keep a margin here; after global routing repair_design would also buffer every net into
# or over a lane for sharper edges, which took 10,575 buffers and left routing open
repair_design -slew_margin 40 -cap_margin 20
# repair can take a port buffer out again
buffer_missed_inputs BUFx2_ASAP7_75t_R
detailed_placement
check_placement

estimate_parasitics -placement
report_stage $build_dir/cts
report_clock_skew > $build_dir/cts_skew.rpt
report_clock_latency_of_lanes $build_dir/cts_lanes.rpt

save_stage cts
