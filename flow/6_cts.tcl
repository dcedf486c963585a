# Stage 6: clock tree

source flow/common.tcl
load_stage $flow_dir/5_place.odb {ss ff} $cts(modes)
source $rc_tcl
set_wire_rc -clock -layer $cts(wire_layer)
set_dont_use $dont_use_cells
set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)

set block [ord::get_db_block]
set clock_port $cts(clock_port)

# Take the macros' clock pins off the net before the tree is built. The
# builder gives them a tree of their own, which clocked them up to 80 ps
# away from the flops, and their 25 fF pins slow any leaf they share.
set macro_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm $cts(macro_clock_pin)]
    if {[[$iterm getNet] getName] ne $clock_port} {
      error "cts: [$inst getName] is not clocked by $clock_port"
    }
    lappend macro_pins $iterm
    $iterm disconnect
  }
}
puts "cts: [llength $macro_pins] macro clock pins held off the tree"

# build the trees
clock_tree_synthesis -root_buf $cts(root_buffer) -buf_list $cts(buffers) {*}$tool_options(cts)

# Return the driver of a net, or an empty string.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Find the flops' leaf nets that reach the clock port through buffers alone.
# Clock gates are passed over, since they sit higher in the tree.
set free_leaves {}
set seen [dict create]
foreach inst [$block getInsts] {
  set clock_iterm [$inst findITerm CLK]
  if {$clock_iterm eq "NULL" || [$inst findITerm GCLK] ne "NULL" || [[$inst getMaster] isBlock]} continue
  set leaf [$clock_iterm getNet]
  if {$leaf eq "NULL" || [dict exists $seen [$leaf getName]]} continue
  dict set seen [$leaf getName] 1
  set net $leaf
  set free 0
  while {1} {
    if {[llength [$net getBTerms]]} {
      set free [expr {[$net getName] eq $clock_port}]
      break
    }
    set driver [net_driver $net]
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
  set driver [net_driver $leaf]
  if {$free && $driver ne ""} {
    lappend free_leaves [list $driver {*}[[$driver getInst] getLocation]]
  }
}
puts "cts: [llength $free_leaves] leaf nets of the ungated tree"

# Hang each macro on a buffer of its own, beside the nearest ungated leaf
# buffer and driven from the same net, so that it is clocked with the flops.
set macro_buffer [[ord::get_db] findMaster $cts(macro_buffer)]
set offset [expr {round($cts(macro_buffer_offset) * [$block getDbUnitsPerMicron])}]
set count 0
foreach iterm $macro_pins {
  set pin_box [$iterm getBBox]
  set pin_x [$pin_box xMin]
  set pin_y [$pin_box yMin]
  set best ""
  set best_distance inf
  foreach leaf $free_leaves {
    lassign $leaf driver x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  set parent [[[$best getInst] findITerm A] getNet]
  set buffer [odb::dbInst_create $block $macro_buffer "macro_clock_buffer_$count"]
  set net [odb::dbNet_create $block "macro_clock_net_$count"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  set macro_box [[$iterm getInst] getBBox]
  if {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    set buffer_x [expr {[$macro_box xMin] - $offset}]
  } else {
    set buffer_x [expr {[$macro_box xMax] + $offset}]
  }
  $buffer setLocation $buffer_x $pin_y
  $buffer setPlacementStatus PLACED
  incr count
}
global_connect
detailed_placement
puts "cts: $count macro clock buffers"

# Read the constraints again, so the port budgets count from the mean clock
# arrival of the built tree.
set ::clock_tree_built 1
foreach mode $cts(modes) {
  set_mode $mode
  read_sdc constraints/$mode.sdc
  set_propagated_clock [all_clocks]
}
set_mode [lindex $cts(modes) 0]

# repair slew on the new wires, then setup, then hold in every mode at both corners
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $cts(setup_margin)
# Free the hold cells for the hold repair alone. With them free for the
# whole stage, the setup repairs of run 41 used 833 of them as buffers here
# and 1,203 after routing, and one HB1xp67 put 334 ps into a path to
# l2_wr_data after detailed routing.
unset_dont_use $cts(hold_cells)
repair_timing -hold -hold_margin $cts(hold_margin)
set_dont_use $cts(hold_cells)
detailed_placement
check_placement

# insertion delay of flops and macros in func at the slow corner
set macro_names [lmap cell [get_cells -hierarchical -filter "is_memory || is_macro"] { get_full_name $cell }]
set arrivals(flop) {}
set arrivals(macro) {}
foreach pin [all_registers -clock [get_clocks $clock_port] -edge_triggered -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e20} continue
  if {[get_full_name [get_cells -of_objects $pin]] in $macro_names} {
    lappend arrivals(macro) $arrival
  } else {
    lappend arrivals(flop) $arrival
  }
}
set file [open $report_dir/6_cts_insertion.txt w]
foreach kind {flop macro} {
  set line [format "insertion %s pins %d min_ps %.1f max_ps %.1f spread_ps %.1f" $kind [llength $arrivals($kind)] \
    [tcl::mathfunc::min {*}$arrivals($kind)] [tcl::mathfunc::max {*}$arrivals($kind)] \
    [expr {[tcl::mathfunc::max {*}$arrivals($kind)] - [tcl::mathfunc::min {*}$arrivals($kind)]}]]
  puts "cts: $line"
  puts $file $line
}
close $file

report_clock_latency > $report_dir/6_cts_latency.txt
report_clock_skew > $report_dir/6_cts_skew.txt
write_db $flow_dir/6_cts.odb
write_def $flow_dir/6_cts.def
