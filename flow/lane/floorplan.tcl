source flow/common/platform.tcl
source flow/common/load.tcl
source flow/common/scan.tcl
source flow/common/spares.tcl
source flow/lane/settings.tcl

load_views SS
read_verilog $build_dir/synth.v
link_design $design
load_constraints $sdc_file func

# areas of the synthesized netlist, with each flop counted at its scan twin's size
proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set cell_area 0.0
set macro_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [$master getName] -> size flavour]} {
    set master [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$flavour]
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
  } else {
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
}

# the planned spare groups, made after global placement, count in the area that sizes the core
set spare_area [expr {$spare_groups * [spare_group_area $spare_group_cells]}]
set cell_area [expr {$cell_area + $spare_area}]
puts [format "floorplan: %d spare groups planned, %.1f um2" $spare_groups $spare_area]

# core outline at the target utilization, taps included: each row of width w holds
# two end caps and a tap every 2 x distance, so taps take a share that falls with w
set tap [[ord::get_db] findMaster $tap_master]
set tap_width [microns [$tap getWidth]]
set row_height [microns [$tap getHeight]]
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $site]
  if {$found ne "NULL"} {
    set site_width [microns [$found getWidth]]
  }
}
set core_width [expr {sqrt(($cell_area + $macro_area) / $utilization / $aspect_ratio)}]
for {set pass 0} {$pass < 3} {incr pass} {
  set tap_share [expr {$tap_width * (2.0 + $core_width / (2.0 * $tap_distance)) / $core_width}]
  set core_area [expr {($cell_area + $macro_area) / ($utilization - $tap_share)}]
  set core_width [expr {sqrt($core_area / $aspect_ratio)}]
}
set core_height [expr {$core_area / $core_width}]
set core_width [snap $core_width $site_width]
set core_height [snap $core_height $row_height]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_margin + $core_width}]
set core_y1 [expr {$core_margin + $core_height}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um" $cell_area $macro_area $core_width $core_height]

initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $tracks_script

# macros by query: a bank's two macros share their address, and face each other
# across the column that holds the bank mux and tag compares
set banks [dict create]
set tables {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [[block] getInsts]] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram_256x128"} {
    set address [[$inst findITerm "addr_in\[0\]"] getNet]
    dict lappend banks [$address getName] $inst
  } elseif {$master eq "fakeram7_128x64"} {
    lappend tables $inst
  }
}
if {[dict size $banks] != 2 || [llength $tables] != 1} {
  error "floorplan: expected two banks of two macros and one pattern table, found [dict values $banks] and $tables"
}
set bank_macros [lsort -command {apply {{a b} {string compare [[lindex $a 0] getName] [[lindex $b 0] getName]}}} [dict values $banks]]
foreach bank $bank_macros {
  if {[llength $bank] != 2} {
    error "floorplan: a bank has [llength $bank] macros"
  }
}

set ram [[ord::get_db] findMaster fakeram_256x128]
set ram_width [microns [$ram getWidth]]
set ram_height [microns [$ram getHeight]]

# bank A on the west edge, bank B on the east edge, macros flush with the south edge
lassign $bank_macros bank_a bank_b
set places [list \
  [lindex $bank_a 0] $core_x0 MY \
  [lindex $bank_a 1] [expr {$core_x0 + $ram_width + $bank_column}] R0 \
  [lindex $bank_b 0] [expr {$core_x1 - 2 * $ram_width - $bank_column}] MY \
  [lindex $bank_b 1] [expr {$core_x1 - $ram_width}] R0]
foreach {inst x orientation} $places {
  place_macro -macro_name [$inst getName] -location [list $x $core_y0] -orientation $orientation
}

# pattern table in the north-east, its pins facing the report logic, below the pin channel
set table [lindex $tables 0]
set table_master [$table getMaster]
set table_x [expr {$core_x1 - [microns [$table_master getWidth]]}]
set table_y [expr {$core_y1 - [microns [$table_master getHeight]] - $table_channel}]
place_macro -macro_name [$table getName] -location [list $table_x $table_y] -orientation R0

foreach inst [concat $bank_a $bank_b $table] {
  lassign [$inst getLocation] x y
  puts [format "floorplan: %s %s at %.3f %.3f" [$inst getName] [$inst getOrient] [microns $x] [microns $y]]
}

# rows stop a halo short of every macro, and taps go in what is left
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# signal pins on the north edge, grouped by function from west to east; a port
# belongs to the first group that names it
set pin_groups {tup_* cfg_* {clk_core lane_rst scan_*} lane_* rbk_* rpt_*}
set taken {}
set groups {}
foreach patterns $pin_groups {
  set names {}
  foreach port [get_ports $patterns] {
    set name [get_full_name $port]
    if {$name ni $taken} {
      lappend names $name
      lappend taken $name
    }
  }
  lappend groups $names
}
set total [tcl::mathop::+ {*}[lmap names $groups { llength $names }]]
if {$total != [llength [all_inputs]] + [llength [all_outputs]]} {
  error "floorplan: some ports belong to no pin group"
}
set edge [expr {$die_width - 2 * $pin_corner}]
set start $pin_corner
foreach names $groups {
  set end [expr {$start + $edge * [llength $names] / $total}]
  set_io_pin_constraint -pin_names $names -region top:[format %.3f $start]-[format %.3f $end]
  set start $end
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer
puts "floorplan: [llength [[block] getBTerms]] pins"

# M6 bands left to the top's buses, spread evenly over the height of the banks
set m6 [[[ord::get_db] getTech] findLayer M6]
set m6_tracks [[[block] findTrackGrid $m6] getGridY]
set track_pitch [microns [expr {[lindex $m6_tracks 1] - [lindex $m6_tracks 0]}]]
set track_offset [microns [lindex $m6_tracks 0]]
set band_height [snap [expr {$m6_band_share * $die_height / $m6_band_count}] $track_pitch]
set gap [expr {($ram_height - $m6_band_count * $band_height) / ($m6_band_count + 1)}]
for {set band 0} {$band < $m6_band_count} {incr band} {
  set y0 [expr {[snap [expr {$core_y0 + $gap + $band * ($band_height + $gap)}] $track_pitch] + $track_offset - $track_pitch / 2}]
  set y1 [expr {$y0 + $band_height}]
  odb::dbObstruction_create [block] $m6 0 [dbu $y0] [dbu $die_width] [dbu $y1]
  puts [format "floorplan: M6 band %.3f to %.3f" $y0 $y1]
}

# supply nets, taps and macros on them
foreach {net type} [list $power_net POWER $ground_net GROUND] {
  set supply [odb::dbNet_create [block] $net]
  $supply setSpecial
  $supply setSigType $type
}
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect

swap_scan_flops scan_en

# utilization of cells, taps and macros over the core
set used 0.0
foreach inst [[block] getInsts] {
  set used [expr {$used + [master_area [$inst getMaster]]}]
}
puts [format "floorplan: utilization %.2f%%" [expr {100.0 * $used / ($core_width * $core_height)}]]

save_stage floorplan
