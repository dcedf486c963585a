# Stage 6: clock tree

source flow/common.tcl
load_stage $flow_dir/5_place.odb {ss ff} $cts(modes)
source $rc_tcl
set_wire_rc -clock -layer $cts(wire_layer)
set_dont_use $dont_use_cells
unset_dont_use $cts(hold_cells)
set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)

# build the trees, macro clock pins included
clock_tree_synthesis -root_buf $cts(root_buffer) -buf_list $cts(buffers) -sink_clustering_enable

# Read the constraints again, so the port budgets count from the mean clock
# arrival of the built tree.
set ::clock_tree_built 1
foreach mode $cts(modes) {
  set_mode $mode
  read_sdc constraints/$mode.sdc
  set_propagated_clock [all_clocks]
}
set_mode [lindex $cts(modes) 0]

# repair setup, then hold in every mode at both corners
estimate_parasitics -placement
repair_timing -setup -setup_margin $cts(setup_margin)
repair_timing -hold -hold_margin $cts(hold_margin)
detailed_placement
check_placement

report_clock_latency > $report_dir/6_cts_latency.txt
report_clock_skew > $report_dir/6_cts_skew.txt
write_db $flow_dir/6_cts.odb
write_def $flow_dir/6_cts.def
