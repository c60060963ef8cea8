source flow/common/platform.tcl
source flow/common/load.tcl
source flow/common/scan.tcl
source flow/common/spares.tcl
source flow/top/settings.tcl
source flow/top/common.tcl

load_views SS
read_verilog $build_dir/synth.v
link_design $design
load_constraints $sdc_file func

# the lanes, the payload buffers and the report buffers
set lanes [instances_of pme_lane]
set payload_buffers [instances_of fakeram_256x128]
set report_buffers [instances_of fakeram_256x64]
if {[llength $lanes] != 4 || [llength $payload_buffers] != 4 || [llength $report_buffers] != 2} {
  error "floorplan: expected 4 lanes, 4 payload and 2 report buffers, found [llength $lanes], [llength $payload_buffers] and [llength $report_buffers]"
}
lassign [master_size pme_lane] lane_width lane_height
lassign [master_size fakeram_256x128] payload_width payload_height
lassign [master_size fakeram_256x64] report_width report_height
lassign [site_size $site] site_width row_height

# the top's own cells and macros
set cell_area 0.0
set macro_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master getName] eq "pme_lane"} {
    continue
  } elseif {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# the planned spare groups, made after global placement, count in the area that sizes the spine
set spare_area [expr {$spare_groups * [spare_group_area $spare_group_cells]}]
set cell_area [expr {$cell_area + $spare_area}]
puts [format "floorplan: %d spare groups planned, %.1f um2" $spare_groups $spare_area]

# die: two lane columns split by the channel, two lane rows split by the spine, which
# holds the payload buffers upright with a band of clamp rows above and below them,
# and is made taller where the top's cells need more room
set east_x [snap_up [expr {$lane_width + $lane_channel}] $lane_step]
set die_width [snap_up [expr {$east_x + $lane_width}] $site_width]
set spine_by_macros [expr {$payload_height + 2 * $clamp_band}]
set spine_by_cells [expr {($cell_area / $spine_utilization + $macro_area) / $die_width}]
set spine_height [snap_up [expr {max($spine_by_macros, $spine_by_cells)}] [expr {2 * $row_height}]]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, spine %.2f um by macros, %.2f um by cells" \
  $cell_area $macro_area $spine_by_macros $spine_by_cells]
set die_height [expr {2 * $lane_height + $spine_height}]
set spine_y0 $lane_height
set spine_y1 [expr {$lane_height + $spine_height}]
set north_y [expr {$die_height - $lane_height}]
puts [format "floorplan: die %.3f x %.3f um, channel %.3f um, spine %.3f um" \
  $die_width $die_height [expr {$east_x - $lane_width}] $spine_height]

initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $die_width $die_height]
source $tracks_script

# lanes in two rows of two, the north row mirrored so that every pin row faces the spine
foreach lane $lanes {
  set index [name_index [$lane getName]]
  set x [expr {$index / 2 == 0 ? 0.0 : $east_x}]
  if {$index % 2 == 0} {
    place_macro -macro_name [$lane getName] -location [list $x 0.0] -orientation R0
  } else {
    place_macro -macro_name [$lane getName] -location [list $x $north_y] -orientation MX
  }
}

# each column's two payload buffers face each other across the lane's tup_ pins, the
# north lane's to the west (mirrored) and the south lane's to the east, kept clear of
# the ingress logic at the west edge and the report logic at the east end
set tup_center [pin_center pme_lane tup_*]
set payload_y [snap [expr {$spine_y0 + ($spine_height - $payload_height) / 2}] $row_height]
set report_x [snap [expr {$die_width - $egress_strip - $report_width}] $site_width]
foreach buffer $payload_buffers {
  set index [name_index [$buffer getName]]
  set column_x [expr {$index / 2 == 0 ? 0.0 : $east_x}]
  set west_x [expr {$column_x + $tup_center - $payload_gap / 2 - $payload_width}]
  set west_x [expr {max($west_x, $ingress_strip)}]
  set west_x [expr {min($west_x, $report_x - $merge_strip - 2 * $payload_width - $payload_gap)}]
  set west_x [snap $west_x $site_width]
  if {$index % 2 == 1} {
    place_macro -macro_name [$buffer getName] -location [list $west_x $payload_y] -orientation MY
  } else {
    set east_buffer_x [snap [expr {$west_x + $payload_width + $payload_gap}] $site_width]
    place_macro -macro_name [$buffer getName] -location [list $east_buffer_x $payload_y] -orientation R0
  }
}

# report buffers stacked at the east end, pins to the west facing the merge logic,
# with the egress registers between them and the east edge
set spine_middle [expr {($spine_y0 + $spine_y1) / 2}]
set report_y [snap [expr {$spine_middle - $report_height - $report_gap / 2}] $row_height]
foreach buffer $report_buffers {
  place_macro -macro_name [$buffer getName] -location [list $report_x $report_y] -orientation R0
  set report_y [expr {$report_y + $report_height + $report_gap}]
}

foreach inst [concat $lanes $payload_buffers $report_buffers] {
  lassign [$inst getLocation] x y
  puts [format "floorplan: %s %s at %.3f %.3f" [$inst getName] [$inst getOrient] [microns $x] [microns $y]]
}

# rows stop a halo short of every macro, which closes the channel to cells, and
# pieces too short for a tap are dropped
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x [expr {$lane_channel / 2}] -halo_width_y $macro_halo_y -row_min_width $row_min_width

# clamps: each lane's clamp cells are held to the rows along its pin row
foreach lane $lanes {
  set clamps {}
  foreach iterm [$lane getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set inst [$load getInst]
      if {[$load isInputSignal] && [string match *u_and* [$inst getName]]} {
        lappend clamps $inst
      }
    }
  }
  if {[llength $clamps] == 0} {
    error "floorplan: no clamp cell on the outputs of [$lane getName]"
  }
  set x0 [microns [[$lane getBBox] xMin]]
  set x1 [microns [[$lane getBBox] xMax]]
  if {[name_index [$lane getName]] % 2 == 0} {
    set y0 [expr {$spine_y0 + $macro_halo_y}]
    set y1 [expr {$y0 + $clamp_rows * $row_height}]
  } else {
    set y1 [expr {$spine_y1 - $macro_halo_y}]
    set y0 [expr {$y1 - $clamp_rows * $row_height}]
  }
  set region [odb::dbRegion_create [block] clamps_[$lane getName]]
  odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  foreach clamp $clamps {
    $region addInst $clamp
  }
  puts [format "floorplan: %d clamps of %s in %.3f to %.3f" [llength $clamps] [$lane getName] $y0 $y1]
}

# ports where the spine meets the edges: ingress, clock, reset, power controller, JTAG
# and scan inputs on the west edge, egress and scan outputs on the east edge
set pin_range [format %.3f-%.3f [expr {$spine_y0 + $pin_margin}] [expr {$spine_y1 - $pin_margin}]]
set west_ports [get_ports {s_axis_* clk_core rst_n pwr_* tck jtag_* scan_en test_mode scan_in*}]
set east_ports [get_ports {m_axis_* scan_out*}]
set_io_pin_constraint -pin_names $west_ports -region left:$pin_range
set_io_pin_constraint -pin_names $east_ports -region right:$pin_range
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
puts "floorplan: [llength [[block] getBTerms]] pins"

swap_top_flops scan_en $scan_excluded

report_utilization floorplan
save_stage floorplan
