# Timing and size report of a stage in one mode

source flow/common.tcl
set stage $::env(STAGE)
set mode $::env(MODE)

# Behind the clock tree, time propagated clocks, and hold at the fast corner.
set corners ss
if {[scan $stage %d] >= 6} {
  set ::clock_tree_built 1
  set corners {ss ff}
}
load_stage $flow_dir/$stage.odb $corners $mode
if {[scan $stage %d] >= 6} {
  set_propagated_clock [all_clocks]
}
source $rc_tcl
if {[design_is_routed]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rcx_rules -for_timing
} else {
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set prefix $report_dir/${stage}_$mode

# paths
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 > $prefix.setup.txt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1 > $prefix.hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.limits.txt

# count the cells by threshold voltage, without taps and fill
set cells 0
set area 0.0
array set vt_count {L 0 R 0 SL 0}
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
  if {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    incr vt_count($vt)
  }
}

# count unrouted signal nets, open supply pins and placement faults of a routed stage
set routing_figures ""
if {[design_is_routed]} {
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      incr unrouted
    }
  }
  set supply_open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr supply_open
      }
    }
  }
  set placement_faults [catch {check_placement}]
  set routing_figures [format " unrouted_nets %d supply_open_pins %d placement_faults %d" $unrouted $supply_open $placement_faults]
}

set wns [worst_slack -max]
set tns [total_negative_slack -max]
set hold [worst_slack -min]
set summary [format "stage %s mode %s wns_ps %.1f tns_ps %.1f hold_ps %.1f cells %d cell_area_um2 %.1f lvt_pct %.1f rvt_pct %.1f slvt_pct %.1f" \
  $stage $mode $wns $tns $hold $cells $area \
  [expr {100.0 * $vt_count(L) / $cells}] [expr {100.0 * $vt_count(R) / $cells}] [expr {100.0 * $vt_count(SL) / $cells}]]$routing_figures
puts "report: $summary"
set file [open $prefix.summary.txt w]
puts $file $summary
close $file
