# Stage 7t: clock delay trim on the routed database

source flow/common.tcl
set ::clock_tree_built 1
load_stage $flow_dir/7_fix.odb {ss ff} $cts(modes)
set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)
set_global_routing_layer_adjustment $route(signal_layers) $route(layer_adjustment)
set block [ord::get_db_block]

# Time the wires that the fix stage extracted. Extracting here would drop the
# router's patches from the database that this stage writes.
read_spef $flow_dir/7_fix.spef
foreach mode $cts(modes) {
  set_mode $mode
  read_sdc constraints/$mode.sdc
  set_propagated_clock [all_clocks]
}
set_mode [lindex $cts(modes) 0]

# Print the worst slacks of every mode.
proc report_modes {label} {
  global cts
  foreach mode $cts(modes) {
    puts [format "trim: %s %s wns_ps %.1f tns_ps %.1f hold_ps %.1f" $label $mode \
      [worst_slack -max -scene ${mode}_ss] [total_negative_slack -max -scene ${mode}_ss] [worst_slack -min -scene ${mode}_ff]]
  }
}

# Return a register clock pin's latency in a scene, midway between early
# and late, as the port budgets count it.
proc mid_latency {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  set head "(clk ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "trim: no rising clk arrival at [get_full_name $pin] in $scene"
  }
  return [expr {($early + $late) / 2.0}]
}

# Return the worst setup slack of the paths that a flop launches, in ps.
proc launch_slack {flop} {
  set worst 1e9
  foreach output [get_pins -of_objects $flop -filter "direction == output"] {
    set value [get_property $output slack_max]
    if {[string is double -strict $value]} {
      set worst [expr {min($worst, $value)}]
    }
  }
  return $worst
}

report_modes before
set trim(target_ps) 3
set trim(hold_room_ps) 10

# Quote a hierarchical instance name for get_cells.
proc sta_name {name} {
  string map {[ \\[ ] \\]} $name
}

# Give the port buffer of each input whose paths still miss setup, or
# nearly, the stronger buffer that serves its paths best, where hold at the
# port keeps its room. In run 35 the BUFx3 of l2_wr_ready took 27 ps to
# drive its 5.5 fF, and the two inputs that it shares out run into the write
# queue's state. The larger buffer is placed beside the old one and its two
# nets are routed again. The other cells stay where they are.
set trim(port_buffers) {BUFx4f BUFx6f}
global_route -start_incremental
set resized {}
foreach path [find_timing_paths -path_delay max -scene func_ss -group_path_count 200 -endpoint_path_count 1 -slack_max $trim(target_ps)] {
  set start [get_property $path startpoint]
  if {[get_ports -quiet [get_full_name $start]] eq ""} continue
  set port [get_ports [get_full_name $start]]
  set port_net [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects $port]]]
  set loads [$port_net getITerms]
  if {[llength $loads] != 1} continue

  # Follow the repair buffers that stand between the pin and its port
  # buffer, which is left as it is by repairs, and size each of them.
  set chain {}
  set buffer [[lindex $loads 0] getInst]
  while {[string match BUF* [[$buffer getMaster] getName]]} {
    lappend chain $buffer
    if {[$buffer isDoNotTouch]} break
    set next_loads [[[$buffer findITerm Y] getNet] getITerms]
    if {[llength $next_loads] != 2} break
    set next {}
    foreach iterm $next_loads {
      if {[$iterm getInst] ne $buffer} {
        set next [$iterm getInst]
      }
    }
    set buffer $next
  }
  foreach buffer $chain {
    if {[lsearch -exact $resized $buffer] >= 0} continue
    set original [[$buffer getMaster] getName]
    if {![regexp {^BUF[^_]*(_ASAP7_75t_[A-Z]+)$} $original -> suffix]} continue
    set cell [get_cells [sta_name [$buffer getName]]]
    set kept_touch [$buffer isDoNotTouch]
    $buffer setDoNotTouch 0
    set best $original
    set best_slack [get_property $port slack_max]
    foreach candidate $trim(port_buffers) {
      replace_cell $cell $candidate$suffix
      set slack [get_property $port slack_max]
      if {$slack > $best_slack && [get_property $port slack_min] >= $trim(hold_room_ps)} {
        set best $candidate$suffix
        set best_slack $slack
      }
    }
    replace_cell $cell $best
    $buffer setDoNotTouch $kept_touch
    puts [format "trim: port buffer %s of %s from %s to %s, setup %.1f ps" [$buffer getName] [get_full_name $port] $original $best $best_slack]
    if {$best ne $original} {
      lappend resized $buffer
    }
  }
}
puts "trim: [llength $resized] port buffers resized"
report_modes ports

# Give the cells on paths that miss setup, or nearly, their SLVT twin, where
# hold keeps its room at every pin of the cell. The twins share footprint
# and pins, so the wires stay as routed. In run 37 ripple carries of the
# decoder lanes ran through six LVT full adders, and repair had left them.
# The SLVT share stays under a bound below the specification's 28%.
set trim(fast_flavor) SL
set trim(slvt_bound_pct) 25
set cells_total [llength [$block getInsts]]
set slvt_cells 0
foreach inst [$block getInsts] {
  if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
    incr slvt_cells
  }
}
set swapped 0
foreach round {1 2 3} {
  set swapped_round 0
  foreach path [find_timing_paths -path_delay max -scene func_ss -group_path_count 1000 -endpoint_path_count 1 -slack_max $trim(target_ps)] {
    foreach point [get_property $path points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {$cell eq "" || [get_full_name $cell] eq ""} continue
      set inst [sta::sta_to_db_inst $cell]
      set original [[$inst getMaster] getName]
      if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $original -> base flavor]} continue
      if {[$inst isDoNotTouch] || [get_lib_cells -quiet */$base$trim(fast_flavor)] eq ""} continue
      if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} continue
      if {100.0 * ($slvt_cells + 1) / $cells_total > $trim(slvt_bound_pct)} break
      replace_cell $cell $base$trim(fast_flavor)
      set room 1
      foreach pin [get_pins -of_objects $cell] {
        set value [get_property $pin slack_min]
        if {[string is double -strict $value] && $value < $trim(hold_room_ps)} {
          set room 0
          break
        }
      }
      if {!$room} {
        replace_cell $cell $original
        continue
      }
      incr slvt_cells
      incr swapped_round
    }
  }
  puts "trim: round $round, $swapped_round cells given their SLVT twin"
  incr swapped $swapped_round
  if {$swapped_round == 0} break
}
puts [format "trim: %d cells given their SLVT twin, SLVT share %.1f%%" $swapped [expr {100.0 * $slvt_cells / $cells_total}]]
report_modes slvt

# Give the skew buffer of each flop that misses setup, or nearly, a slower
# threshold voltage. The fix stage delays a flop's clock by whole BUFx4
# cells of about 25 ps, and in run 33 five endpoints under such buffers
# missed by 0.3 to 4.6 ps in sign-off. The LVT and RVT twins of an SLVT
# buffer add about 5 and 14 ps with the same footprint and pins, so the
# wires stay as routed. The flop must keep setup room on the paths it
# launches, hold room at its inputs, and a clock within the sign-off window
# of the mean arrival that holds registers on port paths (34 ps at SS and
# FF), less a margin. Slacks here read up to 7 ps below sign-off's on some
# paths and above it on others, so endpoints within a few ps of zero count
# too. Leaf buffers shared by many flops stay as they are, since a slower
# leaf also slows the edge at every flop under it. With a window of 32 ps
# an L2 write data register of run 40 came 31.6 ps after the mean on the
# final wires, so the margin is 8 ps.
set trim(window_ps) 26
set trim(launch_room_ps) 5
set trim(slower) {SL L R}
set means [dict create]
foreach scene {func_ss func_ff} {
  dict set means $scene [mean_clock_arrival clk $scene]
}

# Return the flops under a clock buffer, or an empty list if anything else
# hangs on it.
proc buffer_flops {driver} {
  set flops {}
  foreach iterm [[[$driver findITerm Y] getNet] getITerms] {
    set sink [$iterm getInst]
    if {$sink eq $driver} continue
    if {[[$iterm getMTerm] getName] ne "CLK" || ![regexp {^(SDF|DFF)} [[$sink getMaster] getName]]} {
      return {}
    }
    lappend flops [get_cells [sta_name [$sink getName]]]
  }
  return $flops
}

# Tell whether every flop under a buffer keeps its room.
proc flops_in_bounds {flops} {
  global trim means
  foreach flop $flops {
    set clock_pin [get_pins -of_objects $flop -filter "name == CLK"]
    dict for {scene mean} $means {
      if {abs([mid_latency $clock_pin $scene] - $mean) > $trim(window_ps)} {
        return 0
      }
    }
    if {[launch_slack $flop] < $trim(launch_room_ps)} {
      return 0
    }
    foreach input [get_pins -of_objects $flop -filter "name == D || name == SI"] {
      set value [get_property $input slack_min]
      if {[string is double -strict $value] && $value < $trim(hold_room_ps)} {
        return 0
      }
    }
  }
  return 1
}

set trimmed 0
foreach path [find_timing_paths -path_delay max -scene func_ss -group_path_count 200 -endpoint_path_count 1 -slack_max $trim(target_ps)] {
  set pin [get_property $path endpoint]
  set flop [get_cells -quiet -of_objects $pin]
  if {$flop eq ""} continue
  set flop_name [get_full_name $flop]
  set clock_pin [get_pins -quiet -of_objects $flop -filter "name == CLK"]
  if {$clock_pin eq ""} continue

  # take a clock buffer that clocks this flop alone
  set driver ""
  foreach iterm [[[sta::sta_to_db_pin $clock_pin] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    puts [format "trim: %s at %.1f ps, no clock buffer above it" $flop_name [get_property $path slack]]
    continue
  }
  set flops [buffer_flops $driver]
  if {[llength $flops] != 1} {
    puts [format "trim: %s at %.1f ps, %s clocks other cells too" $flop_name [get_property $path slack] [$driver getName]]
    continue
  }

  # Try each slower twin in turn, and keep the first that brings the
  # endpoint to the target, or else the slowest that stays in bounds.
  set original [[$driver getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)([A-Z]+)$} $original -> base flavor]} continue
  set kept $original
  foreach next [lrange $trim(slower) [expr {[lsearch -exact $trim(slower) $flavor] + 1}] end] {
    replace_cell [get_cells [sta_name [$driver getName]]] $base$next
    if {![flops_in_bounds $flops]} break
    set kept $base$next
    if {[get_property $pin slack_max] >= $trim(target_ps)} break
  }
  replace_cell [get_cells [sta_name [$driver getName]]] $kept
  puts [format "trim: %s under %s from %s to %s, setup %.1f ps, clock %+.1f ps from the mean at SS" \
    $flop_name [$driver getName] $original $kept [get_property $pin slack_max] \
    [expr {[mid_latency $clock_pin func_ss] - [dict get $means func_ss]}]]
  if {$kept ne $original} {
    incr trimmed
  }
}
puts "trim: $trimmed skew buffers given a slower threshold voltage"
report_modes after

# Give each DC clock gate whose enable misses setup, or nearly, the plain
# SLVT gate, where the flops under it stay in bounds as above. The plain
# gate's enable setup at SS is about 40 ps against 66 ps for an ICGx6p67DC,
# and it drives its tree a little later. The fix stage swaps only the gates
# that miss in its own reading, and in run 45 sign-off read the enable of an
# L2 write slice gate, an ICGx6p67DC, at -0.7 ps. The swapped gate is
# legalized and routed again with the resized port buffers.
set trim(plain_gate) ICGx5_ASAP7_75t_SL

# Return the flops under a clock gate, through clock buffers, or an empty
# list if anything else hangs on it.
proc gate_flops {gate} {
  set flops {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set sink [$iterm getInst]
      set master [[$sink getMaster] getName]
      if {[regexp {^(SDF|DFF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend flops [get_cells [sta_name [$sink getName]]]
      } elseif {[string match BUF* $master]} {
        lappend nets [[$sink findITerm Y] getNet]
      } else {
        return {}
      }
    }
  }
  return $flops
}

set plain_gates 0
foreach path [find_timing_paths -path_delay max -scene func_ss -group_path_count 200 -endpoint_path_count 1 -slack_max $trim(target_ps)] {
  set pin [get_property $path endpoint]
  set cell [get_cells -quiet -of_objects $pin]
  if {$cell eq ""} continue
  set inst [sta::sta_to_db_inst $cell]
  set original [[$inst getMaster] getName]
  if {![regexp {^ICGx[0-9p]+DC_ASAP7_75t_} $original]} continue
  set flops [gate_flops $inst]
  if {[llength $flops] == 0} continue
  set before [get_property $pin slack_max]
  set kept_touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  replace_cell $cell $trim(plain_gate)
  set kept $trim(plain_gate)
  if {[get_property $pin slack_max] <= $before || ![flops_in_bounds $flops]} {
    replace_cell $cell $original
    set kept $original
  }
  $inst setDoNotTouch $kept_touch
  puts [format "trim: clock gate %s over %d flops from %s to %s, enable %.1f ps" \
    [$inst getName] [llength $flops] $original $kept [get_property $pin slack_max]]
  if {$kept ne $original} {
    lappend resized $inst
    incr plain_gates
  }
}
puts "trim: $plain_gates clock gates given the plain gate"
report_modes gates

# Give the driver of each net whose edge comes within 25% of the cells'
# 320 ps slew limit its SLVT twin, where hold keeps its room. Long wires read
# slower in sign-off: in run 42 sign-off read 321.9 ps at an INVx1 input that
# an RVT BUFx3 drove over 29 fF of wire, where this stage read 248.5 ps.
set trim(slew_limit_ps) 320
set trim(slew_share) 0.75
set_max_transition [expr {$trim(slew_share) * $trim(slew_limit_ps)}] [current_design]
with_output_to_variable text {report_check_types -max_slew -violators}
set_max_transition $trim(slew_limit_ps) [current_design]
set slow_drivers [dict create]
foreach {match pin} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $text] {
  set sta_pin [get_pins -quiet [sta_name $pin]]
  if {$sta_pin eq ""} continue
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $sta_pin] -filter "direction == output"] {
    dict set slow_drivers [get_full_name [get_cells -of_objects $driver]] 1
  }
}
set sharpened 0
foreach name [dict keys $slow_drivers] {
  set cell [get_cells [sta_name $name]]
  set inst [sta::sta_to_db_inst $cell]
  set original [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $original -> base flavor]} continue
  if {[$inst isDoNotTouch] || [get_lib_cells -quiet */$base$trim(fast_flavor)] eq ""} continue
  replace_cell $cell $base$trim(fast_flavor)
  set room 1
  foreach pin [get_pins -of_objects $cell] {
    set value [get_property $pin slack_min]
    if {[string is double -strict $value] && $value < $trim(hold_room_ps)} {
      set room 0
    }
  }
  if {!$room} {
    replace_cell $cell $original
    continue
  }
  puts "trim: slow edge, $name from $original to $base$trim(fast_flavor)"
  incr sharpened
}
puts "trim: [dict size $slow_drivers] drivers of slow edges, $sharpened given their SLVT twin"
report_modes edges

# Legalize the resized port buffers and swapped gates with every other cell
# held in place.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || [lsearch -exact $resized $inst] >= 0} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# route the nets of the resized buffers and swapped gates again
set rerouted 0
foreach buffer $resized {
  foreach iterm [$buffer getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
}
global_route -end_incremental

# Route every signal net left without wires. The incremental global route
# takes the wires of each net whose cells were swapped, not only those of
# the resized buffers.
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  incr unrouted
}
puts "trim: $rerouted nets of resized buffers, $unrouted nets without wires to route"
if {$unrouted > 0} {
  lassign [split $route(signal_layers) -] bottom top
  detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -droute_end_iter $route(max_iterations) \
    -output_drc $report_dir/7_trim_drc.rpt
  set report [open $report_dir/7_trim_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
  puts "trim: routing leaves $violations violations"
}

# write the database, without extraction, which drops the router's patches
write_db $flow_dir/7_trim.odb
write_def $flow_dir/7_trim.def
