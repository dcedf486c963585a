# Stage 7e: timing repair on the routed wires

source flow/common.tcl
set ::clock_tree_built 1
load_stage $flow_dir/7_route.odb {ss ff} $cts(modes)
foreach mode $cts(modes) {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode [lindex $cts(modes) 0]
source $rc_tcl
set_wire_rc -clock -layer $cts(wire_layer)
set_dont_use $dont_use_cells
set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)
set_global_routing_layer_adjustment $route(signal_layers) $route(layer_adjustment)
set block [ord::get_db_block]

# Print the worst slacks of every mode.
proc report_modes {label} {
  global cts
  foreach mode $cts(modes) {
    puts [format "eco: %s %s wns_ps %.1f tns_ps %.1f hold_ps %.1f" $label $mode \
      [worst_slack -max -scene ${mode}_ss] [total_negative_slack -max -scene ${mode}_ss] [worst_slack -min -scene ${mode}_ff]]
  }
}

# Describe each signal net by its pins' cells, masters and places.
proc net_shapes {block} {
  set shapes [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [[$iterm getMTerm] getName]]
    }
    dict set shapes [$net getName] [lsort $pins]
  }
  return $shapes
}

# time the extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules -for_timing

# Read the constraints again on the extracted wires, so the port budgets
# count from the register nearest the mean clock arrival of these wires, as
# in sign-off. Chosen before extraction, the reference of run 23 came 13.6 ps
# early, and l2_wr_ready into drain_sent[1] read -6.8 ps here against
# -18.3 ps in sign-off.
foreach mode $cts(modes) {
  set_mode $mode
  read_sdc constraints/$mode.sdc
  set_propagated_clock [all_clocks]
}
set_mode [lindex $cts(modes) 0]
report_modes before
set shapes_before [net_shapes $block]

# repair setup, then hold, on the routed database
global_route -start_incremental
repair_timing -setup -setup_margin $route(eco_setup_margin) -skip_gate_cloning
# free the hold cells for the hold repair alone, as in the tree stage
unset_dont_use $cts(hold_cells)
repair_timing -hold -hold_margin $route(eco_hold_margin)
set_dont_use $cts(hold_cells)
detailed_placement
check_placement

# Take the wires off every net whose pins changed, moved or are new, so
# that the router connects them again; the other nets keep their wires.
set shapes_after [net_shapes $block]
set rerouted 0
dict for {name pins} $shapes_after {
  if {[dict exists $shapes_before $name] && [dict get $shapes_before $name] eq $pins} continue
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco: $rerouted nets to route again"
global_route -end_incremental

# Route the changed nets, then once more from the result. In run 11 the
# first pass ended with 18 shorts among 15,398 rerouted nets, and a second
# pass cleared them in a minute.
lassign [split $route(signal_layers) -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
  -droute_end_iter $route(max_iterations) \
  -output_drc $report_dir/7_eco_first_drc.rpt
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
  -droute_end_iter $route(max_iterations) \
  -output_drc $report_dir/7_eco_drc.rpt

# write the database before extraction, which drops the router's patches
write_db $flow_dir/7_eco.odb
write_def $flow_dir/7_eco.def

# time the new wires
extract_parasitics -ext_model_file $rcx_rules -for_timing
report_modes after
