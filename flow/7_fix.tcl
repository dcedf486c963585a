# Stage 7f: last fixes on the routed database

source flow/common.tcl
set ::clock_tree_built 1
load_stage $flow_dir/7_eco.odb {ss ff} $cts(modes)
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
    puts [format "fix: %s %s wns_ps %.1f tns_ps %.1f hold_ps %.1f" $label $mode \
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

# Quote a hierarchical instance name for get_pins and get_cells.
proc sta_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# Repair hold with the hold cells, which stay barred from the other repairs.
# With them free for the whole stage, setup repair used an HB1xp67 as a
# buffer in the fanout of write_issue in run 28, at 55 ps.
proc repair_hold {margin} {
  global cts
  unset_dont_use $cts(hold_cells)
  repair_timing -hold -hold_margin $margin
  set_dont_use $cts(hold_cells)
}

# Return the clock buffer that drives a sink's clock pin, or an empty string.
proc clock_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set inst [$other getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        return $inst
      }
      return ""
    }
  }
  return ""
}

# Return the slowest edge at a pin.
proc pin_slew {pin} {
  if {[catch {get_property $pin slew_max} slew]} {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  return $slew
}

# Put the plain SLVT clock gate in place of each ICGx*DC gate whose enable
# setup slack is under a margin, and keep it from later sizing. The DC gates
# drive harder, but their enable setup is about 72 ps at SS (92.7 ps for an
# LVT ICGx5p33DC in run 27) against 40 ps for ICGx5, and sizing picks them
# for drive alone.
# The weaker gate delays its own flops, so only gates that miss by more than
# repair can recover are swapped: with a margin of 10 ps, gates of the
# response queue and the merge unit came 5 ps over the insertion limit.
proc swap_late_gates {margin} {
  set swapped 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^ICGx[0-9p]+DC_ASAP7_75t_} [[$inst getMaster] getName]]} continue
    set name [sta_name [$inst getName]]
    set slack [get_property [get_pins $name/ENA] slack_max]
    if {$slack >= $margin} continue
    replace_cell [get_cells $name] ICGx5_ASAP7_75t_SL
    $inst setDoNotTouch 1
    incr swapped
  }
  return $swapped
}

# Time scan_en as a switching input while slews are repaired, then hold it
# again at the value of each mode's constraints. Under case analysis its nets
# carry no edge, so the repair passes them by, but the sign-off slew check
# times them. In run 18 it read 0.473 ns on 42 pins of a scan_en repeater
# chain, where an INVx1 drove ten inverters over 22 fF of wire.
array set scan_en_value {func 0 mbist 0 shift 1}
proc set_scan_en_case {state} {
  global cts scan_en_value
  foreach mode $cts(modes) {
    set_mode $mode
    if {$state eq "switching"} {
      unset_case_analysis [get_ports scan_en]
    } else {
      set_case_analysis $scan_en_value($mode) [get_ports scan_en]
    }
  }
  set_mode [lindex $cts(modes) 0]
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
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# Upsize the slow clock buffers above the latest sinks. In run 11 the latest
# flops sat under a BUFx8 that drove four long branches with a 78 ps edge,
# which cost its leaf buffers about 30 ps more than a sharp edge would.
# From 370 ps, run 40 left its latest sinks at 379.0 ps on the final wires.
set fix(late_sink_ps) 360
set fix(clock_slew_ps) 45
proc upsize_late_clock_buffers {} {
  global fix cts
  foreach pass {1 2} {
    set late_sinks 0
    set upsized {}
    foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival] || $arrival < $fix(late_sink_ps)} continue
      incr late_sinks
      set iterm [sta::sta_to_db_pin $pin]
      while {[set buffer [clock_driver $iterm]] ne ""} {
        set name [$buffer getName]
        set master [[$buffer getMaster] getName]
        set index [lsearch -exact $cts(buffers) $master]
        set slew [pin_slew [get_pins [sta_name $name]/Y]]
        if {$index >= 0 && $index < [llength $cts(buffers)] - 1 && $slew > $fix(clock_slew_ps)
            && ![dict exists $upsized $name]} {
          dict set upsized $name $master
        }
        set iterm [$buffer findITerm A]
      }
    }
    dict for {name master} $upsized {
      set bigger [lindex $cts(buffers) [expr {[lsearch -exact $cts(buffers) $master] + 1}]]
      replace_cell [get_cells [sta_name $name]] $bigger
      puts "fix: clock buffer $name from $master to $bigger"
    }
    puts "fix: pass $pass, $late_sinks sinks after $fix(late_sink_ps) ps, [dict size $upsized] clock buffers upsized"
  }
}
upsize_late_clock_buffers
report_modes clock

# swap the late clock gates and split the slow wires
global_route -start_incremental
puts "fix: [swap_late_gates -10] clock gates with a late enable swapped to plain gates"

# Split the long wires that break the slew limit on the extracted parasitics
# with a buffer halfway along. Estimated wires read faster, so repair_design
# finds nothing there. In run 11 these were port buffers placed far from
# their pins and scan inputs at the end of long chain hops. Those two kinds
# are split from 80% of the limit, because the incremental router may take
# a neighbour of a split net on a longer way: in the first try of this stage
# a port net that had met the limit came out at 393 ps.
set slew_buffer BUFx4_ASAP7_75t_SL
set slew_limit_ps 320
set slew_share 0.8
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set names {}
  foreach line [split $report \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      lappend names $name
    }
  }
  return $names
}
set slow_pins [slew_violators]
set slew_limit [expr {$slew_share * $slew_limit_ps}]
set near_pins [concat [get_pins -of_objects [get_nets -of_objects [all_inputs]] -filter "direction == input"] \
  [get_pins -quiet */SI]]
puts "fix: [llength $near_pins] port loads and scan inputs looked at"
foreach pin $near_pins {
  if {[pin_slew $pin] > $slew_limit} {
    lappend slow_pins [get_full_name $pin]
  }
}
set micron [$block getDbUnitsPerMicron]
# Split each slow wire with a buffer halfway from its driver to the slow
# load, and return how many were split.
proc split_wires {block slow_pins slew_buffer} {
  set micron [$block getDbUnitsPerMicron]
  set split 0
  set seen [dict create]
  foreach name $slow_pins {
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    set pin [get_pins -quiet [sta_name $name]]
    if {$pin eq ""} {
      puts "fix: FAIL no pin $name among the slow pins"
      exit 1
    }
    set load [sta::sta_to_db_pin $pin]
    set net [$load getNet]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1

    # A slow driver pin is split toward its farthest load, which takes that
    # branch's wire off the driver.
    if {[$load isOutputSignal]} {
      set driver_box [$load getBBox]
      set farthest -1
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set box [$iterm getBBox]
        set distance [expr {abs([$box xCenter] - [$driver_box xCenter]) + abs([$box yCenter] - [$driver_box yCenter])}]
        if {$distance > $farthest} {
          set farthest $distance
          set load $iterm
        }
      }
      if {$farthest < 0} {
        puts "fix: FAIL no load on the net of $name"
        exit 1
      }
      set pin [get_pins [sta_name [[$load getInst] getName]]/[[$load getMTerm] getName]]
      puts "fix: slow driver $name split toward [[$load getInst] getName]"
    }
    set source ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source [$iterm getBBox]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set source [$bterm getBBox]
      }
    }
    if {$source eq ""} {
      puts "fix: FAIL no driver on the net of $name"
      exit 1
    }
    set target [$load getBBox]
    set x [expr {([$source xCenter] + [$target xCenter]) / 2.0 / $micron}]
    set y [expr {([$source yCenter] + [$target yCenter]) / 2.0 / $micron}]
    # Port buffers are kept from repair, so free the load for the insertion only.
    set load_inst [$load getInst]
    set kept [$load_inst isDoNotTouch]
    $load_inst setDoNotTouch 0
    set buffer [insert_buffer -buffer_cell $slew_buffer -load_pins $pin -location [list $x $y] \
      -buffer_name slew_split -net_name slew_split]
    $load_inst setDoNotTouch $kept
    if {[catch {set_dont_touch $buffer}]} {
      $buffer setDoNotTouch 1
    }
    puts [format "fix: slew at %s split at %.1f %.1f um" $name $x $y]
    incr split
  }
  return $split
}

set split [split_wires $block $slow_pins $slew_buffer]
puts "fix: $split long wires split"
report_modes split

# Rebuild the enable of each clock gate that misses setup beside the gate.
# In run 14 one AND2 at mid-height drove the enables of all eight L2 write
# slice gates through three repeaters, after the OR of l2_wr_ready with the
# empty output, so the ready passed two gates and the whole spread. Here each
# late gate gets its own OA21 beside it, fed by the OR's inputs and the AND's
# other input, and the ready crosses one gate after its repeaters.
proc enable_source {iterm} {
  set inversions 0
  while 1 {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {}
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      set iterm [$driver findITerm A]
    } elseif {[regexp {^INV} $master]} {
      incr inversions
      set iterm [$driver findITerm A]
    } else {
      return [list $driver $inversions]
    }
  }
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set fix(late_gate_ps) -10
set late_gates {}
foreach inst [$block getInsts] {
  if {![string match ICGx* [[$inst getMaster] getName]]} continue
  set slack [get_property [get_pins [sta_name [$inst getName]]/ENA] slack_max]
  if {[string is double -strict $slack] && $slack < $fix(late_gate_ps)} {
    lappend late_gates $inst
    puts [format "fix: enable of %s misses by %.1f ps" [$inst getName] $slack]
  }
}
puts "fix: [llength $late_gates] clock gates miss enable setup by more than [expr {-$fix(late_gate_ps)}] ps"

# Remove a driver whose net has no load left, and so on back.
proc remove_unloaded {block net} {
  if {[llength [$net getBTerms]] > 0} return
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      return
    }
  }
  set inputs {}
  if {$driver ne ""} {
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    puts "fix: [$driver getName] has no load left and is removed"
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_unloaded $block $input
  }
}

# Return a buffered copy of a net for the rebuilt enables, made once for
# each net and placed at the given cell. The new enables hang on the copy,
# so the logic already on the net keeps its load: in the first try of this
# stage the eight far loads on the ready net slowed the write queue's
# counters by 100 ps.
proc enable_copy {block net place} {
  global enable_copies
  set name [$net getName]
  if {[dict exists $enable_copies $name]} {
    return [dict get $enable_copies $name]
  }
  set index [dict size $enable_copies]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL] late_enable_copy_$index]
  set copy [odb::dbNet_create $block late_enable_copy_${index}_net]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $copy
  lassign [$place getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  dict set enable_copies $name $copy
  return $copy
}

# Return an inverted copy of a net, made once for each net and placed at
# the given cell.
proc enable_inverse {block net place} {
  global enable_inverses
  set name [$net getName]
  if {[dict exists $enable_inverses $name]} {
    return [dict get $enable_inverses $name]
  }
  set index [dict size $enable_inverses]
  set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx4_ASAP7_75t_SL] late_enable_inverse_$index]
  set inverse [odb::dbNet_create $block late_enable_inverse_${index}_net]
  [$inverter findITerm A] connect $net
  [$inverter findITerm Y] connect $inverse
  lassign [$place getLocation] x y
  $inverter setLocation $x $y
  $inverter setPlacementStatus PLACED
  dict set enable_inverses $name $inverse
  return $inverse
}

set enable_inverses [dict create]
set and_or_master [[ord::get_db] findMaster OA21x2_ASAP7_75t_SL]
set fast_gate ICGx5_ASAP7_75t_SL
set enable_copies [dict create]
set old_enables {}
set rebuilt 0
foreach gate $late_gates {
  lassign [enable_source [$gate findITerm ENA]] logic inversions
  if {$logic eq ""} {
    puts "fix: enable of [$gate getName] left as it is"
    continue
  }

  # Collect the three inputs of the AND of an OR, each with the cell that its
  # copy stands beside. Setup repair may already have merged the two into
  # one OA21, as in run 16, whose inputs are then taken as they are. An
  # inverted OR of an inverted OR and a third input is the AND of the first
  # OR with the third input inverted. The ROP response gate of run 30 took
  # rop_rsp_ready through two OR2 cells and two inverters that way, 124 ps.
  set inputs {}
  set inverted_b 0
  if {$inversions % 2 != 0} {
    if {[string match OR2x* [[$logic getMaster] getName]]} {
      foreach {pin other} {A B B A} {
        lassign [enable_source [$logic findITerm $pin]] inner inner_inversions
        if {$inner ne "" && $inner_inversions % 2 != 0 && [string match OR2x* [[$inner getMaster] getName]]} {
          set inputs [list [[$inner findITerm A] getNet] $inner [[$inner findITerm B] getNet] $inner \
            [[$logic findITerm $other] getNet] $logic]
          set inverted_b 1
          break
        }
      }
    }
  } elseif {[string match OA21x* [[$logic getMaster] getName]]} {
    foreach pin {A1 A2 B} {
      lappend inputs [[$logic findITerm $pin] getNet] $logic
    }
  } elseif {[string match AND2x* [[$logic getMaster] getName]]} {
    foreach {pin other} {A B B A} {
      set net [[$logic findITerm $pin] getNet]
      set driver [driver_of $net]
      if {$driver ne "" && [string match OR2x* [[$driver getMaster] getName]]} {
        set inputs [list [[$driver findITerm A] getNet] $driver [[$driver findITerm B] getNet] $driver \
          [[$logic findITerm $other] getNet] $logic]
        break
      }
    }
  }
  if {$inputs eq ""} {
    puts "fix: enable of [$gate getName] is no AND of an OR, left as it is"
    continue
  }
  set name "late_enable_$rebuilt"
  set cell [odb::dbInst_create $block $and_or_master $name]
  set net [odb::dbNet_create $block ${name}_net]
  foreach pin {A1 A2 B} {input beside} $inputs {
    if {$pin eq "B" && $inverted_b} {
      [$cell findITerm $pin] connect [enable_inverse $block $input $beside]
    } else {
      [$cell findITerm $pin] connect [enable_copy $block $input $beside]
    }
  }
  [$cell findITerm Y] connect $net
  set enable [$gate findITerm ENA]
  lappend old_enables [[$enable getNet] getName]
  set kept [$gate isDoNotTouch]
  $gate setDoNotTouch 0
  $enable disconnect
  $enable connect $net
  $gate setDoNotTouch $kept
  lassign [$gate getLocation] x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED

  # Take the plain gate with the shortest enable setup (33 ps at SS, against
  # 47 ps for the ICGx2 of the low threshold that sizing left on one slice).
  if {[[$gate getMaster] getName] ne $fast_gate} {
    $gate setDoNotTouch 0
    replace_cell [get_cells [sta_name [$gate getName]]] $fast_gate
  }
  $gate setDoNotTouch 1
  puts "fix: enable of [$gate getName] rebuilt as $name from [$logic getName]"
  incr rebuilt
}

foreach name [lsort -unique $old_enables] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    remove_unloaded $block $net
  }
}

# Give each group of rebuilt enables within 25 um of each other a repeater
# halfway from the copy. Left to the repair, the copy of the ready drove all
# eight far loads on one wire, 156 ps long, and setup repair did not split it.
set fix(enable_group_um) 25
set repeaters 0
dict for {name copy} $enable_copies {
  set groups {}
  foreach iterm [$copy getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      set source_x [expr {$x / double($micron)}]
      set source_y [expr {$y / double($micron)}]
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    set x [expr {$x / double($micron)}]
    set y [expr {$y / double($micron)}]
    set pin [get_pins [sta_name [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
    set placed 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index] group_x group_y pins
      if {abs($x - $group_x) + abs($y - $group_y) < $fix(enable_group_um)} {
        lset groups $index [list $group_x $group_y [concat $pins [list $pin]]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list $x $y [list $pin]]
    }
  }
  foreach group $groups {
    lassign $group x y pins
    set location [list [expr {($x + $source_x) / 2.0}] [expr {($y + $source_y) / 2.0}]]
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_SL -load_pins $pins -location $location \
      -buffer_name late_enable_repeater -net_name late_enable_repeater
    incr repeaters
  }
}
global_connect
puts "fix: $rebuilt enables rebuilt, $repeaters repeaters placed"

# Buffer the nets that now reach the rebuilt enables, and the slow nets of
# scan_en with scan_en switching (see below).
set_scan_en_case switching
repair_design {*}$tool_options(repair_design)
set_scan_en_case held
report_modes gates

# repair setup and hold
repair_timing -setup -setup_margin $route(eco_setup_margin) -skip_gate_cloning
report_modes setup

# Swap the gates that still miss once setup is repaired. In run 27 eleven L2
# write slice gates of ICGx*DC cells missed by up to 8.0 ps.
puts "fix: [swap_late_gates 0] clock gates still late swapped to plain gates"
report_modes swapped

# Drive the output of each clock gate with a slow edge by a root buffer
# beside it, where the gate feeds clock buffers alone. In run 38 the write
# queue's entry 7 gate, an ICGx5 that the swap above leaves in place of a DC
# gate, drove 42 fF of wire with a 103 ps edge, the buffer after it took
# 92 ps, and its 512 flops came 7 ps over the insertion limit. Gates that
# clock flops themselves stay as they are, since most clock port registers.
set fix(gate_slew_ps) 60
set driven 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gclk [get_pins [sta_name [$inst getName]]/GCLK]
  if {[pin_slew $gclk] <= $fix(gate_slew_ps)} continue
  set load_pins {}
  set buffers_only 1
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    set load [$iterm getInst]
    if {$load eq $inst} continue
    if {![string match BUF* [[$load getMaster] getName]]} {
      set buffers_only 0
    }
    lappend load_pins [get_pins [sta_name [$load getName]]/[[$iterm getMTerm] getName]]
  }
  if {!$buffers_only} continue

  # buffer the loads, since a swapped gate is not to be touched
  lassign [$inst getLocation] x y
  insert_buffer -buffer_cell $cts(root_buffer) -load_pins $load_pins \
    -location [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]] \
    -buffer_name gate_drive -net_name gate_drive
  puts [format "fix: clock gate %s drives its %d loads through a buffer" [$inst getName] [llength $load_pins]]
  incr driven
}
puts "fix: $driven clock gates given a buffer"

# Upsize the slow clock buffers above the latest sinks again, now under the
# swapped gates. In run 39 the swap above put the write queue's entry 1 gate,
# an ICGx5, in place of a DC gate after the first pass, and its flops came
# 25 ps over the insertion limit under BUFx8 cells with edges of 62 to 88 ps.
upsize_late_clock_buffers
report_modes driven

# Give the flops that launch failing paths the strongest SLVT scan flop,
# since the repair does not size registers. In run 23 the RVT SDFHx1 of
# u_control.d_request[14] drove nine loads with a 148 ps edge and launched
# the worst paths into the write queue's read waits.
set fix(launch_flop) SDFHx4_ASAP7_75t_SL
set resized 0
set seen [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
  set cell [get_cells -quiet -of_objects [get_property $path startpoint]]
  if {$cell eq ""} continue
  set name [get_full_name $cell]
  if {[dict exists $seen $name]} continue
  dict set seen $name 1
  set inst [sta::sta_to_db_inst $cell]
  if {$inst eq "NULL"} continue
  set master [[$inst getMaster] getName]
  if {[$inst isDoNotTouch] || ![string match SDFH* $master] || $master eq $fix(launch_flop)} continue
  replace_cell $cell $fix(launch_flop)
  incr resized
}
puts "fix: $resized launching flops resized to $fix(launch_flop)"
report_modes launch

# Return the next larger cell of a master's function and threshold voltage
# that the flow may use, or an empty string.
proc next_size {master} {
  global dont_use_cells
  if {![regexp {^(.+)x([0-9p]+)(f?)_(ASAP7_75t_\w+)$} $master -> base drive suffix flavour]} {
    return ""
  }
  set strength [string map {p .} $drive]
  set best ""
  set best_strength 1e9
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set name [$candidate getName]
      if {![regexp "^[string map {+ \\+} $base]x(\[0-9p\]+)f?_$flavour\$" $name -> other]} continue
      set barred 0
      foreach pattern $dont_use_cells {
        if {[string match $pattern $name]} {
          set barred 1
        }
      }
      if {$barred} continue
      set other_strength [string map {p .} $other]
      if {[string index $other_strength 0] eq "."} {
        set other_strength 0$other_strength
      }
      if {$other_strength > $strength && $other_strength < $best_strength} {
        set best $name
        set best_strength $other_strength
      }
    }
  }
  return $best
}

# Upsize the slow drivers on failing paths, and put a buffer in place of each
# hold cell on them that a repair used as a plain buffer. Setup repair stops
# where its price of area runs out. In run 28 an INVx2 drove 25.8 fF into an
# L2 write data register with a 143 ps edge, which cost 62 ps of setup time.
set fix(slow_edge_ps) 80
set changed [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max 0] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} continue
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || [$inst isDoNotTouch] || [dict exists $changed [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} $master]} continue
    if {[regexp {^HB} $master] && ![string match hold* [$inst getName]]} {
      replace_cell $cell BUFx2_ASAP7_75t_SL
      dict set changed [$inst getName] BUFx2_ASAP7_75t_SL
      continue
    }
    if {[pin_slew $pin] < $fix(slow_edge_ps)} continue
    set bigger [next_size $master]
    if {$bigger eq ""} continue
    replace_cell $cell $bigger
    dict set changed [$inst getName] $bigger
  }
}
puts "fix: [dict size $changed] slow or hold cells on failing paths replaced"
report_modes drivers

# Take out a buffer that drives only another buffer beside it on a failing
# path, and give the one left the larger drive of the two. In run 30 the
# input l2_rd_ready reached its port buffer, a BUFx3, through a BUFx6f
# placed 5 um from it, and the pair cost 47 ps of the port's budget.
set fix(pair_distance_um) 10
proc drive_strength {master} {
  if {![regexp {x([0-9p]+)f?_ASAP7} $master -> drive]} {
    return 0
  }
  set strength [string map {p .} $drive]
  if {[string index $strength 0] eq "."} {
    set strength 0$strength
  }
  return $strength
}
set pairs [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max 0] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} continue
    set first [sta::sta_to_db_inst $cell]
    if {$first eq "NULL" || [$first isDoNotTouch] || [string match hold* [$first getName]]} continue
    if {![regexp {^BUF} [[$first getMaster] getName]]} continue
    set middle [[$first findITerm Y] getNet]
    if {$middle eq "NULL" || [llength [$middle getBTerms]] > 0 || [llength [$middle getITerms]] != 2} continue
    set second ""
    foreach iterm [$middle getITerms] {
      if {[$iterm getInst] ne $first} {
        set second [$iterm getInst]
      }
    }
    if {$second eq "" || [string match hold* [$second getName]]} continue

    # a port buffer stays, but may take its port's net
    set input [[$first findITerm A] getNet]
    if {[$second isDoNotTouch] && ($input eq "NULL" || [llength [$input getBTerms]] == 0)} continue
    if {![regexp {^BUF} [[$second getMaster] getName]]} continue
    lassign [$first getLocation] x1 y1
    lassign [$second getLocation] x2 y2
    set distance [expr {(abs($x1 - $x2) + abs($y1 - $y2)) / double($micron)}]
    if {$distance > $fix(pair_distance_um)} continue
    dict set pairs [$first getName] [$second getName]
  }
}
set removed [dict create]
dict for {first_name second_name} $pairs {
  if {[dict exists $removed $first_name] || [dict exists $removed $second_name]} continue
  set first [$block findInst $first_name]
  set second [$block findInst $second_name]
  set input [[$first findITerm A] getNet]
  set middle [[$first findITerm Y] getNet]
  set first_master [[$first getMaster] getName]
  set second_master [[$second getMaster] getName]
  set kept [$second isDoNotTouch]
  $second setDoNotTouch 0
  [$second findITerm A] disconnect
  odb::dbInst_destroy $first
  odb::dbNet_destroy $middle
  [$second findITerm A] connect $input
  if {[drive_strength $first_master] > [drive_strength $second_master]} {
    replace_cell [get_cells [sta_name $second_name]] $first_master
  }
  $second setDoNotTouch $kept
  dict set removed $first_name 1
  puts "fix: buffer $first_name ($first_master) before $second_name ($second_master) removed"
}
puts "fix: [dict size $removed] buffers in side-by-side pairs removed"
report_modes pairs

# Give the flops that launch failing paths an earlier clock, where every
# flop under the same leaf buffer has setup room at its input: the leaf
# takes the next clock buffer size. In run 30 the decoder lanes and the
# merge unit launched misses under BUFx4 and BUFx8 leaves whose other flops
# had room to spare.
set fix(leaf_room_ps) 10
set leaves [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max 0] {
  set start [get_property $path startpoint]
  set cell [get_cells -quiet -of_objects $start]
  if {$cell eq ""} continue
  set inst [sta::sta_to_db_inst $cell]
  if {$inst eq "NULL" || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
  set leaf [clock_driver [$inst findITerm CLK]]
  if {$leaf ne ""} {
    dict set leaves [$leaf getName] $leaf
  }
}
set earlier 0
dict for {name leaf} $leaves {
  set master [[$leaf getMaster] getName]
  set index [lsearch -exact $cts(buffers) $master]
  if {$index < 0 || $index >= [llength $cts(buffers)] - 1} continue
  set room 1
  foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
    set sink [$iterm getInst]
    if {$sink eq $leaf} continue
    if {![regexp {^(SDF|DFF)} [[$sink getMaster] getName]]} {
      set room 0
      break
    }
    foreach data [list D SI] {
      set slack [get_property [get_pins [sta_name [$sink getName]]/$data] slack_max]
      if {[string is double -strict $slack] && $slack < $fix(leaf_room_ps)} {
        set room 0
      }
    }
  }
  if {!$room} {
    puts "fix: leaf $name stays, a flop under it has less than $fix(leaf_room_ps) ps of setup"
    continue
  }
  set bigger [lindex $cts(buffers) [expr {$index + 1}]]
  replace_cell [get_cells [sta_name $name]] $bigger
  puts "fix: leaf $name from $master to $bigger for earlier launches"
  incr earlier
}
puts "fix: $earlier leaf clock buffers upsized"
report_modes leaves

# Return the driver of a net with one load and no port, or an empty string.
proc single_load_driver {net} {
  if {$net eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] > 0} {
    return ""
  }
  return [driver_of $net]
}

# Move the hold buffers off the shared end of paths that miss setup. The
# hold repair pads a register's input after the last gate, so a late path
# through that gate pays for the hold of a short one. In run 18 two BUFx2
# before each of 17 L2 write data registers added 57 ps at SS to the path
# from write_issue, for the hold of the drain data into the same OA331, and
# 31 ps of hold was left with them. Each such row of buffers is taken out,
# and as many of the same cells go before every input of the gate that has
# setup slack to spare, so the short paths keep their delay.
set fix(move_room_ps) 150
set moved 0
set placed 0
foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -data_pins] {
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack] || $slack >= 0} continue

  # collect the hold buffers in a row before the pin
  set chain {}
  set iterm [sta::sta_to_db_pin $pin]
  while {[set driver [single_load_driver [$iterm getNet]]] ne ""} {
    if {![string match hold* [$driver getName]] || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} break
    lappend chain $driver
    set iterm [$driver findITerm A]
  }
  if {[llength $chain] == 0} continue

  # find the gate before them, through inverters and buffers with one load
  set gate [single_load_driver [$iterm getNet]]
  while {$gate ne "" && [regexp {^(BUF|INV|HB)} [[$gate getMaster] getName]]} {
    set gate [single_load_driver [[$gate findITerm A] getNet]]
  }
  if {$gate eq "" || [[$gate getMaster] isBlock] || [[$gate getMaster] isSequential]} {
    puts [format "fix: hold buffers before %s stay, no single gate before them" [get_full_name $pin]]
    continue
  }
  set inputs {}
  foreach gate_iterm [$gate getITerms] {
    if {![$gate_iterm isInputSignal]} continue
    set gate_pin [get_pins [sta_name [$gate getName]]/[[$gate_iterm getMTerm] getName]]
    set input_slack [get_property $gate_pin slack_max]
    if {[string is double -strict $input_slack] && $input_slack > $fix(move_room_ps)} {
      lappend inputs $gate_pin
    }
  }
  if {[llength $inputs] == 0} {
    puts [format "fix: hold buffers before %s stay, no input of %s has room" [get_full_name $pin] [$gate getName]]
    continue
  }

  # take the row out and pad the inputs with room
  set cells [lmap inst $chain {[$inst getMaster] getName}]
  remove_buffers [get_cells [lmap inst $chain {sta_name [$inst getName]}]]
  foreach gate_pin $inputs {
    foreach cell $cells {
      insert_buffer -buffer_cell $cell -load_pins $gate_pin -buffer_name hold_moved -net_name hold_moved
      incr placed
    }
  }
  puts [format "fix: %d hold buffers before %s moved before %d inputs of %s, setup %.1f ps" \
    [llength $chain] [get_full_name $pin] [llength $inputs] [$gate getName] $slack]
  incr moved
}
puts "fix: hold buffers of $moved registers moved, $placed placed"
report_modes moved

# Delay the clock of each flop that still misses setup by one buffer, where
# the paths that it launches and the hold at its input leave room for it.
# In run 14 the counters of the L2 write queue took l2_wr_ready through eight
# gates and were clocked 57 ps before the mean arrival.
# Registers on port paths are those that an input reaches and those that
# reach an output, through any logic. Sign-off holds their clocks within
# 34 ps of the mean register arrival, which the port budgets count from, so
# such a flop is delayed only while it stays inside that window. Run 37
# took only a buffer or inverter beside a port for a port register, missed
# the QN inverter and output buffer behind every L2 write data register, and
# left 618 port registers outside the window.
set fix(port_skip) {scan_en test_mode rst_n rst_reg_n trst_n}
set port_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni $fix(port_skip)} {
    lappend port_inputs $port
  }
}
set port_registers [dict create]
foreach pin [concat [get_fanout -from $port_inputs -endpoints_only] [get_fanin -to [all_outputs] -startpoints_only]] {
  set cell [get_cells -quiet -of_objects $pin]
  if {$cell ne ""} {
    dict set port_registers [get_full_name $cell] 1
  }
}
puts "fix: [dict size $port_registers] cells on port paths"

# Return a register clock pin's latency in a scene, midway between early
# and late, as the port budgets count it.
proc mid_latency {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  set head "(clk ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "fix: no rising clk arrival at [get_full_name $pin] in $scene"
  }
  return [expr {($early + $late) / 2.0}]
}

# The window less a margin, and what one skew buffer adds at each corner
# (24.6 ps at SS in run 18). With a bound of 28 ps the latest port register
# of run 38 came 32.4 ps after the mean on the final wires.
set fix(port_window_ps) 24
set fix(skew_buffer_ps) {func_ss 26 func_ff 16}
set means [dict create]
foreach scene {func_ss func_ff} {
  dict set means $scene [mean_clock_arrival clk $scene]
}

# Tell whether a port register's clock stays inside the window once delayed.
proc port_window_room {clock_pin} {
  global fix means
  dict for {scene mean} $means {
    if {[mid_latency $clock_pin $scene] + [dict get $fix(skew_buffer_ps) $scene] - $mean > $fix(port_window_ps)} {
      return 0
    }
  }
  return 1
}

set skew_buffer BUFx4_ASAP7_75t_SL
set fix(skew_room_ps) 30

# A delayed clock must stay under the insertion limit of 380 ps at SS. The
# BUFx4 added 24.6 ps in run 18, and the later routing and hold repair of
# this stage added up to 9 ps more in run 37, where a bound of 348 ps let
# nine write queue flops reach 381.9 ps. Clocks up to 340 ps can take one.
set fix(latest_delayed_ps) 340

# Run the pass twice. A flop whose launch paths end at flops delayed in the
# first pass has room in the second, and an early flop can take a second
# buffer while its clock stays under the bound above. In run 23 the clock of
# drain_sent[1] came 46 ps before the mean, and its launch paths held it back.
foreach pass {1 2} {
  set delayed 0
  foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -data_pins] {
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || $slack >= 0} continue
    set flop [get_cells -of_objects $pin]
    set flop_name [get_full_name $flop]

    # leave the macros' inputs to the repair, since their clocks are balanced apart
    if {[[[sta::sta_to_db_inst $flop] getMaster] isBlock]} {
      puts [format "fix: %s misses by %.1f ps, a macro input" [get_full_name $pin] $slack]
      continue
    }
    if {[dict exists $port_registers $flop_name] && ![port_window_room [get_pins [sta_name $flop_name]/CLK]]} {
      puts [format "fix: %s misses by %.1f ps, a port register at the edge of the window" $flop_name $slack]
      continue
    }
    set outputs [get_pins -of_objects $flop -filter "direction == output"]
    set launch_slack 1e9
    foreach output $outputs {
      set value [get_property $output slack_max]
      if {[string is double -strict $value]} {
        set launch_slack [expr {min($launch_slack, $value)}]
      }
    }
    set hold_slack [get_property $pin slack_min]
    if {$launch_slack < $fix(skew_room_ps) || ![string is double -strict $hold_slack] || $hold_slack < $fix(skew_room_ps)} {
      puts [format "fix: %s misses by %.1f ps, no room to delay its clock (launch %.1f, hold %.1f)" \
        $flop_name $slack $launch_slack $hold_slack]
      continue
    }
    set clock_pin [get_pins [sta_name $flop_name]/CLK]
    set arrival [get_property $clock_pin arrival_max_rise]
    if {$arrival > $fix(latest_delayed_ps)} {
      puts [format "fix: %s misses by %.1f ps, its clock is already late (%.1f ps)" $flop_name $slack $arrival]
      continue
    }
    lassign [[sta::sta_to_db_inst $flop] getLocation] x y
    set buffer [insert_buffer -buffer_cell $skew_buffer -load_pins $clock_pin \
      -location [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]] \
      -buffer_name skew_delay -net_name skew_delay]
    puts [format "fix: clock of %s delayed, setup %.1f ps" $flop_name $slack]
    incr delayed
  }
  puts "fix: pass $pass, $delayed flop clocks delayed"
}

# Keep more hold in hand than the repair before. In run 18 sign-off read the
# port register of rop_req_mask[43] at -2.8 ps at FF, where this stage read
# 2.7 ps, and a report of the same database read -7.4 ps. 159 endpoints were
# under 10 ps.
set fix(hold_margin_ps) 10
repair_hold $fix(hold_margin_ps)
report_modes repaired

proc router_violations {report} {
  set file [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  return $count
}

# Legalize the new and resized cells, route every net whose pins changed,
# and write the database.
proc place_and_route_changes {block masters_before shapes_before} {
  global route report_dir flow_dir
  # Legalize only new and resized cells. When their neighbours moved too, 762
  # nets were routed again, and a port buffer's new route broke the slew limit.
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {![dict exists $masters_before $name]} continue
    if {[dict get $masters_before $name] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  # take the wires off every net whose pins changed, moved or are new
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
  puts "fix: $rerouted nets to route again"
  global_route -end_incremental

  # route the changed nets
  lassign [split $route(signal_layers) -] bottom top
  detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -droute_end_iter $route(max_iterations) \
    -output_drc $report_dir/7_fix_first_drc.rpt

  # Route again from the result while violations are left, at most four times.
  # With the rebuilt enables the second call left 23 violations (16 shorts) on
  # M6 beside the L2 band, and each call starts from the wires of the last.
  foreach pass {1 2 3 4} {
    detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
      -droute_end_iter $route(max_iterations) \
      -output_drc $report_dir/7_fix_drc.rpt
    set violations [router_violations $report_dir/7_fix_drc.rpt]
    puts "fix: routing pass $pass leaves $violations violations"
    if {$violations == 0} break
  }

  # write the database before extraction, which drops the router's patches
  write_db $flow_dir/7_fix.odb
  write_def $flow_dir/7_fix.def
}

place_and_route_changes $block $masters_before $shapes_before

# time the new wires
extract_parasitics -ext_model_file $rcx_rules -for_timing
report_modes after

# Split the wires that the routing above left over the slew limit, repair
# hold once more on the extracted wires, and route again. In run 15 the
# router took a 46 um net of an INVx1 round a crowded spot beside the L2
# band, with 25.6 fF of wire and a 395 ps edge. In the first try of the
# 10 ps hold margin, routing the 3,751 changed nets took the worst hold at
# FF from 10.1 to 5.1 ps.
set_scan_en_case switching
set late_pins [slew_violators]
set_scan_en_case held
global_route -start_incremental
set shapes_before [net_shapes $block]
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
puts "fix: [split_wires $block $late_pins $slew_buffer] wires over the slew limit split after routing"
repair_hold $fix(hold_margin_ps)
place_and_route_changes $block $masters_before $shapes_before
extract_parasitics -ext_model_file $rcx_rules -for_timing
report_modes final
set_scan_en_case switching
report_check_types -max_slew -max_capacitance -violators
set_scan_en_case held

# keep the extracted wires for the trim stage
write_spef $flow_dir/7_fix.spef
