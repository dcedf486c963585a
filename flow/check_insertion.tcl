# Clock insertion delay in func

source flow/common.tcl
set database $::env(DATABASE)
set limit $::env(INSERTION_LIMIT_PS)
set out_dir $::env(OWNCHECK_DIR)
file mkdir $out_dir
if {![file exists $database]} {
  puts "check_insertion: FAIL no database $database"
  exit 1
}

# time func at the slow corner on the built tree
set ::clock_tree_built 1
load_stage $database ss func
set_propagated_clock [all_clocks]
source $rc_tcl
set_wire_rc -clock -layer $cts(wire_layer)
if {[design_is_routed]} {
  set parasitics extracted
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rcx_rules -for_timing
} else {
  set parasitics placement
  estimate_parasitics -placement
}
puts "check_insertion: read $database and constraints/func.sdc at ss, propagated clocks, $parasitics parasitics"

# Refuse a layout before the tree, where the port drives sinks itself.
set register_pins [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins]
set port_loads [get_pins -of_objects [get_nets -of_objects [get_ports clk]] -filter "direction == input"]
set direct [llength [lsearch -all -exact -inline \
  [lmap pin $port_loads { get_property $pin is_register_clock }] 1]]
if {$direct > 0} {
  puts "check_insertion: FAIL the clk port drives $direct register clock pins itself, so the tree is not built"
  exit 1
}

# sort the sinks into flops and macros
set macro_names [lmap cell [get_cells -hierarchical -filter "is_memory || is_macro"] { get_full_name $cell }]
set arrivals {}
set flops 0
set macros 0
set unclocked {}
set clocked [dict create]
foreach pin $register_pins {
  set name [get_full_name $pin]
  set cell [get_full_name [get_cells -of_objects $pin]]
  dict set clocked $cell 1
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
    lappend unclocked $name
    continue
  }
  if {$cell in $macro_names} {
    incr macros
  } else {
    incr flops
  }
  lappend arrivals [list $arrival $name]
}

# every macro clock pin must be a sink of clk
foreach name $macro_names {
  if {![dict exists $clocked $name]} {
    lappend unclocked "$name (macro)"
  }
}
if {[llength $unclocked]} {
  puts "check_insertion: FAIL [llength $unclocked] sinks without a clk arrival, such as [lrange $unclocked 0 4]"
  exit 1
}
if {$flops == 0} {
  puts "check_insertion: FAIL no flop clocked by clk"
  exit 1
}

# figures over every sink
set arrivals [lsort -real -decreasing -index 0 $arrivals]
set values [lmap entry $arrivals { lindex $entry 0 }]
set largest [lindex $values 0]
set smallest [lindex $values end]
set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
puts [format "check_insertion: %d flop and %d macro clock pins of %d macros" $flops $macros [llength $macro_names]]
puts [format "check_insertion: rising arrival at the sinks, late derate included: min %.1f ps, max %.1f ps, mean %.1f ps, spread %.1f ps" \
  $smallest $largest $mean [expr {$largest - $smallest}]]
puts "check_insertion: latest sinks"
foreach entry [lrange $arrivals 0 9] {
  puts [format "check_insertion:   %7.1f ps  %s" {*}$entry]
}

# keep every sink's arrival
set report $out_dir/insertion.txt
set file [open $report w]
puts $file "# arrival_ps sink, $database, func at ss"
foreach entry $arrivals {
  puts $file [format "%.1f %s" {*}$entry]
}
close $file
puts "check_insertion: every sink in $report"

if {$largest > $limit} {
  puts [format "check_insertion: FAIL insertion delay %.1f ps is over the limit of %.1f ps" $largest $limit]
  exit 1
}
puts [format "check_insertion: PASS insertion delay %.1f ps within the limit of %.1f ps" $largest $limit]
