# Stage 7: global and detailed routing

source flow/common.tcl
set ::clock_tree_built 1
load_stage $flow_dir/6_cts.odb {ss ff} $cts(modes)
foreach mode $cts(modes) {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode [lindex $cts(modes) 0]
source $rc_tcl
set_wire_rc -clock -layer $cts(wire_layer)
set_dont_use $dont_use_cells

# signals on M2 to M7; M8 and M9 carry only the grid
set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)
set_global_routing_layer_adjustment $route(signal_layers) $route(layer_adjustment)

# Global route, then repair on its wires. Long wires that the placement
# estimate missed, such as those to the output buffers at the east edge, are
# buffered before the timing repair sees them.
global_route -congestion_report_file $report_dir/7_route_congestion.rpt -verbose
estimate_parasitics -global_routing
repair_design

# Repair hold before setup as well. The setup repair takes back every change
# that leaves hold worse than it found it, and without the hold cells it can't
# mend the input paths that miss hold on the global routes: run 42 lost its
# whole setup repair here (-532 ps kept, against -97 ps with hold repaired
# first). The hold cells stay free for the hold repair alone, as in the tree
# stage.
unset_dont_use $cts(hold_cells)
repair_timing -hold -hold_margin $cts(hold_margin)
set_dont_use $cts(hold_cells)
repair_timing -setup -setup_margin $cts(setup_margin)
unset_dont_use $cts(hold_cells)
repair_timing -hold -hold_margin $cts(hold_margin)
set_dont_use $cts(hold_cells)
detailed_placement
global_route -start_incremental
global_route -end_incremental

# detailed route within the signal layers
lassign [split $route(signal_layers) -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
  -droute_end_iter $route(max_iterations) \
  -output_drc $report_dir/7_route_drc.rpt
check_antennas -report_file $report_dir/7_route_antenna.rpt

write_db $flow_dir/7_route.odb
write_def $flow_dir/7_route.def
