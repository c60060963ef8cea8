# static drop of each supply net at the slow corner, fed at the bump table's points
source flow/common/platform.tcl
source flow/common/load.tcl
source flow/top/settings.tcl
source flow/top/common.tcl

set stage [expr {[info exists ::env(IR_STAGE)] ? $::env(IR_STAGE) : "eco"}]
load_views SS
read_db $build_dir/$stage.odb
load_constraints $sdc_file func
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# sheet and cut resistances as sign-off takes them: the technology LEF states none, and
# M8 and M9 count as M7
set layer_ohms {
  M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380 M7 0.401 M8 0.401 M9 0.401
  V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3
}
foreach {layer ohms} $layer_ohms {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# peak load: each lane at its own sign-off power, each SRAM at the specification's power,
# the top's cells at the default activity
set lane_watts 0.0348
foreach lane [instances_of pme_lane] {
  set_pdnsim_inst_power -inst [$lane getName] -power $lane_watts
}
foreach {master watts} {fakeram_256x128 0.0030 fakeram_256x64 0.0018} {
  foreach inst [instances_of $master] {
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
  }
}
report_power > $build_dir/ir_power.txt

# sources at the slow corner's supply, one square a feed point of the bump table
set supply_volts 0.63
set table [open $build_dir/bumps.csv]
gets $table
set rows [split [string trim [read $table]] "\n"]
close $table
foreach net [list $power_net $lane_power_net $ground_net] {
  set volts [expr {$net eq $ground_net ? 0.0 : $supply_volts}]
  set vsrc [open $build_dir/ir_$net.vsrc w]
  foreach row $rows {
    lassign [split $row ,] name bump_x bump_y feed_x feed_y size
    if {$name eq $net} {
      puts $vsrc "$feed_x, $feed_y, $size, $volts"
    }
  }
  close $vsrc
  set_pdnsim_net_voltage -net $net -voltage $volts
}

# outlines of the lanes and SRAMs, which the maps fill with the drop at their pins
set blocks [open $build_dir/ir_blocks.csv w]
puts $blocks "instance,x0,y0,x1,y1"
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $blocks [format "%s,%.3f,%.3f,%.3f,%.3f" [string map {\\ {}} [$inst getName]] \
      [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
}
close $blocks

foreach net [list $power_net $lane_power_net $ground_net] {
  analyze_power_grid -net $net -vsrc $build_dir/ir_$net.vsrc -voltage_file $build_dir/ir_$net.csv
}
