# BIST select paths against their idle window

source flow/common.tcl
set stage $::env(STAGE)
load_stage $flow_dir/$stage.odb ss func
source $rc_tcl
if {[design_is_routed]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# free the select flops of their functional value
set select_cells [get_cells -hierarchical *.select_q*]
set select_pins [get_pins -of_objects $select_cells -filter "direction == output"]
unset_case_analysis $select_pins
puts "check_select: [llength $select_cells] select flops"

# The MBIST controller holds every macro enable low for four cycles after
# each change of the select, so the select may take four cycles to reach
# the macro inputs.
set macro_cells [get_cells -hierarchical -filter "is_memory || is_macro"]
set macro_inputs [get_pins -of_objects $macro_cells -filter "direction == input && name != clk"]
set_multicycle_path -setup 4 -from $select_cells -to $macro_inputs
set_multicycle_path -hold 3 -from $select_cells -to $macro_inputs

# time the select paths into the macros and everywhere else
set failed 0
set file [open $report_dir/${stage}_select.txt w]
foreach {name paths} [list \
  "into the macros, 4 cycles" [find_timing_paths -from $select_cells -to $macro_inputs -sort_by_slack -group_path_count 1] \
  "to other endpoints, 1 cycle" [find_timing_paths -from $select_cells -sort_by_slack -group_path_count 1]] {
  if {![llength $paths]} {
    puts $file "$name: no path"
    puts "check_select: FAIL $name: no path found"
    set failed 1
    continue
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set line [format "%s: worst slack %.1f ps, %s to %s" $name $slack \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  puts $file $line
  puts "check_select: [expr {$slack < 0 ? "FAIL" : "PASS"}] $line"
  if {$slack < 0} { set failed 1 }
}
report_checks -from $select_cells -to $macro_inputs -path_delay min_max -format full_clock >> $report_dir/${stage}_select.txt
close $file
if {$failed} {
  error "check_select: the select paths miss their window"
}
