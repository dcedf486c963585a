# Static drop of a placed stage at the estimated power

source flow/common.tcl
set stage $::env(STAGE)
load_stage $flow_dir/$stage.odb tt func
source $rc_tcl
foreach {layer resistance} $grid(top_layer_rc) {
  set_layer_rc -layer $layer -resistance $resistance
}
estimate_parasitics -placement

# Take the cells' power at the default activity until the workload's own
# activity is read, and the macros at their full-access power.
set_power_activity -input -activity $grid(input_activity)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram7_256x32 { set_pdnsim_inst_power -inst [$inst getName] -power [expr {$grid(meta_power_mw) * 1e-3}] }
    fakeram7_64x256 { set_pdnsim_inst_power -inst [$inst getName] -power [expr {$grid(stage_power_mw) * 1e-3}] }
  }
}
report_power > $report_dir/${stage}_power.txt

# analyze each rail from the bump pads of stage 3
set_pdnsim_net_voltage -net VDD -voltage $grid(supply)
set_pdnsim_net_voltage -net VSS -voltage 0
set worst 0.0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $report_dir/3_grid_$net.vsrc \
    -voltage_file $report_dir/${stage}_$net.voltage.csv
  set file [open $report_dir/${stage}_$net.voltage.csv]
  gets $file
  set drop 0.0
  while {[gets $file line] >= 0} {
    set volts [lindex [split $line ,] end]
    set drop [expr {max($drop, $net eq "VDD" ? $grid(supply) - $volts : $volts)}]
  }
  close $file
  set percent [expr {100.0 * $drop / $grid(supply)}]
  puts [format "ir_check: %s worst static drop %.2f mV, %.2f%% of the supply" $net [expr {1e3 * $drop}] $percent]
  set worst [expr {max($worst, $percent)}]
}
set file [open $report_dir/${stage}_drop.txt w]
puts $file [format "worst_drop_pct %.3f\nlimit_pct %.3f" $worst $grid(drop_limit_pct)]
close $file
if {$worst > $grid(drop_limit_pct)} {
  error [format "ir_check: drop %.2f%% is over the %.2f%% budget" $worst $grid(drop_limit_pct)]
}
puts [format "ir_check: PASS, worst %.2f%% against %.2f%%" $worst $grid(drop_limit_pct)]
