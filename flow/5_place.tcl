# Stage 5: placement, scan stitching and placement repair

source flow/common.tcl

# Remove the tie and port buffers that drove a scan output in the RTL, back to
# the first cell that still drives something else.
proc remove_dead_driver {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] <= 1} {
    set iterms [$net getITerms]
    if {[llength $iterms] == 0} {
      odb::dbNet_destroy $net
      return
    }
    set driver [[lindex $iterms 0] getInst]
    set master [[$driver getMaster] getName]
    if {![string match TIE* $master] && ![string match BUF* $master]} {
      return
    }
    set upstream "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set upstream [$iterm getNet]
      }
    }
    $driver setDoNotTouch 0
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $upstream
  }
}
load_stage $flow_dir/4_scan.odb ss {func mbist}
source $rc_tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# buffer the ports
buffer_ports -inputs -outputs

# Keep every port buffer through the later repairs. Setup repair removed the
# buffer of l2_evict_valid in run 10, and sign-off wants one at each port.
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getType] eq "CORE" && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend port_buffers [[$iterm getInst] getName]
    }
  }
}
set_dont_touch [get_cells $port_buffers]
puts "place: [llength $port_buffers] port buffers kept"

# Hold the cells thin beyond the cleared strip at the pin edge of each
# staging macro while they are spread. Some 520 pins face one edge, and cells
# packed up to the strip leave the router little room to reach them. The
# blockages go once the cells are spread, because the taps and row ends in
# them fail the placement check.
set halo $floorplan(halo)
set reach [expr {$halo + $floorplan(pin_keepout)}]
set width $place(pin_channel_width)
set channels {}
set core [$block getCoreArea]
lassign [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { expr {$value / double($dbu)} }] \
  core_left core_bottom core_right core_top
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $place(pin_channel_masters)} continue
  set box [$inst getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set pin_box [$iterm getBBox]
      set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      break
    }
  }
  set x_min [expr {[$box xMin] / double($dbu)}]
  set x_max [expr {[$box xMax] / double($dbu)}]
  if {$pin_x < ([$box xMin] + [$box xMax]) / 2} {
    set region [list [expr {$x_min - $reach - $width}] [expr {[$box yMin] / double($dbu) - $halo}] [expr {$x_min - $reach}] [expr {[$box yMax] / double($dbu) + $halo}]]
  } else {
    set region [list [expr {$x_max + $reach}] [expr {[$box yMin] / double($dbu) - $halo}] [expr {$x_max + $reach + $width}] [expr {[$box yMax] / double($dbu) + $halo}]]
  }
  lassign $region left bottom right top
  set region [list [expr {max($left, $core_left)}] [expr {max($bottom, $core_bottom)}] \
    [expr {min($right, $core_right)}] [expr {min($top, $core_top)}]]
  lappend channels [create_blockage -region $region -max_density $place(pin_channel_density)]
}
puts "place: [llength $channels] pin channels of $width um at $place(pin_channel_density)% density"

# Keep the registers of the L2 output ports in the L2 band. In run 16 the
# flops of each L2 write slice lay from the staging band to the east edge,
# so the clock tree under each slice gate grew two levels deep, the gate's
# clock led its flops' by 140 ps, and l2_wr_ready missed the gate enables.
# Return the register behind an output port, through buffers and the
# inverter after a QN output, or nothing.
proc port_register_of {bterm} {
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [$driver getMaster]
    if {[$master isSequential]} {
      return $driver
    }
    if {![regexp {^(BUF|INV)} [$master getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set scale [expr {($core_right - $core_left) / [tcl::mathop::+ {*}$floorplan(band_widths)]}]
set l2_band_left [expr {$core_right - $scale * [lindex $floorplan(band_widths) end]}]
set l2_band [odb::dbRegion_create $block l2_port_registers]
odb::dbBox_create $l2_band [expr {round($l2_band_left * $dbu)}] [$core yMin] [$core xMax] [$core yMax]
set l2_registers 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || ![string match l2_* [$bterm getName]]} continue
  set register [port_register_of $bterm]
  if {$register ne ""} {
    $l2_band addInst $register
    incr l2_registers
  }
}
puts [format "place: %d L2 output registers held east of %.2f um" $l2_registers $l2_band_left]

# place
global_placement -timing_driven -density $place(density) -random_seed $place(seed)
foreach channel $channels {
  odb::dbBlockage_destroy $channel
}

# Stand each control input's port buffer at its pin, in a strong size. The
# placer draws a port buffer towards its loads, which leaves the long wire on
# the port's own net, where repairs add no buffer since port buffers are left
# as they are. The wide data inputs end at port registers beside their pins
# and keep their buffers where the placer put them.
set inset [expr {round($place(port_buffer_inset) * $dbu)}]
set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
  set buffer ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst isDoNotTouch] && [string match BUF* [[$inst getMaster] getName]]} {
      set buffer $inst
    }
  }
  if {$buffer eq "" || [regexp $place(wide_inputs) [$bterm getName]]} continue
  $buffer setDoNotTouch 0
  replace_cell [get_cells [$buffer getName]] $place(control_input_buffer)
  $buffer setDoNotTouch 1
  set pin_box [$bterm getBBox]
  set width [[$buffer getMaster] getWidth]
  set height [[$buffer getMaster] getHeight]
  set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset - $width)}]
  set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset - $height)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr moved
}
puts "place: $moved control input buffers stood at their pins as $place(control_input_buffer)"

# collect the scan flops with their clock and centre, in the func mode
set_mode func
set scan_clock_of [dict create]
foreach clock $scan(clocks) {
  foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered -cells] {
    dict set scan_clock_of [[sta::sta_to_db_inst $cell] getName] $clock
  }
}
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list [$inst getName] [dict get $scan_clock_of [$inst getName]] \
      [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
      [[[$inst findITerm CLK] getNet] getName]]
  }
}
set flop_count [llength $flops]
puts "scan: $flop_count scan flops"

# Order one chain's flops as a loop from the north edge down the west half
# of its strip and back up the east half.
proc loop_order {members} {
  set members [lsort -integer -index 2 $members]
  set half [expr {[llength $members] / 2}]
  set down [lsort -integer -decreasing -index 3 [lrange $members 0 [expr {$half - 1}]]]
  set up [lsort -integer -index 3 [lrange $members $half end]]
  return [concat $down $up]
}

# Keep the flops of one clock net (one clock gate) together along the loop,
# each net where its flops lie on average. Neighbours on one gate share a
# branch of the tree, so the short chain links between them need little
# hold padding.
proc gate_order {members} {
  set order [loop_order $members]
  set groups [dict create]
  set index 0
  foreach member $order {
    dict lappend groups [lindex $member 4] [list $index $member]
    incr index
  }
  set placed {}
  dict for {net entries} $groups {
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $entries { lindex $entry 0 }]] / double([llength $entries])}]
    lappend placed [list $mean [lmap entry $entries { lindex $entry 1 }]]
  }
  return [concat {*}[lmap group [lsort -real -index 0 $placed] { lindex $group 1 }]]
}

# Cut the flops, sorted by x, into strips of equal count, one a chain. The
# clk_reg flops of a strip go in as one run where the loop passes nearest
# to them, so a chain changes clock at most twice and ends on clk.
set flops [lsort -integer -index 2 $flops]
set chains {}
for {set chain 0} {$chain < $scan(chains)} {incr chain} {
  set first [expr {$chain * $flop_count / $scan(chains)}]
  set last [expr {($chain + 1) * $flop_count / $scan(chains) - 1}]
  set members [lrange $flops $first $last]
  set main [gate_order [lsearch -all -inline -index 1 -not -exact $members clk_reg]]
  set register [gate_order [lsearch -all -inline -index 1 -exact $members clk_reg]]
  if {[llength $register]} {
    set x [expr {[tcl::mathop::+ {*}[lmap member $register { lindex $member 2 }]] / [llength $register]}]
    set y [expr {[tcl::mathop::+ {*}[lmap member $register { lindex $member 3 }]] / [llength $register]}]
    set best 1
    set best_distance inf
    for {set k 1} {$k < [llength $main]} {incr k} {
      lassign [lrange [lindex $main $k] 2 3] mx my
      set distance [expr {abs($mx - $x) + abs($my - $y)}]
      if {$distance < $best_distance} {
        set best $k
        set best_distance $distance
      }
    }
    set main [linsert $main $best {*}$register]
  }
  # A chain must not end on the first stage of a synchronizer, whose
  # output would then reach a port.
  set end [lindex $main end 0]
  foreach pattern $scan(sync_first_stage) {
    if {[string match $pattern $end]} {
      set main [linsert [lrange $main 0 end-1] end-1 [lindex $main end]]
    }
  }
  lappend chains $main
}

# Return the net on a pin, making one if the pin is open.
proc net_of {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# stitch each chain, with a lockup latch where the clock changes
set lockup_master [[ord::get_db] findMaster $scan(lockup_cell)]
set buffer_master [[ord::get_db] findMaster $scan(port_buffer)]
set file [open $flow_dir/scan_chains.txt w]
puts $file "# chain position instance kind clock"
set lockups 0
for {set chain 0} {$chain < $scan(chains)} {incr chain} {
  set in_bterm [$block findBTerm "scan_in\[$chain\]"]
  set previous [$in_bterm getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_net_$chain"]
    $in_bterm connect $previous
  }
  set previous_clock ""
  set previous_inst ""
  set position 0
  foreach member [lindex $chains $chain] {
    lassign $member name clock x y net
    set inst [$block findInst $name]
    if {$previous_clock ne "" && $clock ne $previous_clock} {
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$position"]
      lassign [$previous_inst getLocation] px py
      $latch setLocation [expr {($px + [lindex [$inst getLocation] 0]) / 2}] [expr {($py + [lindex [$inst getLocation] 1]) / 2}]
      $latch setPlacementStatus PLACED
      [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      [$latch findITerm D] connect $previous
      set previous [net_of $block [$latch findITerm Q] "scan_lockup_net_${chain}_$position"]
      puts $file "$chain $position [$latch getName] lockup $previous_clock"
      incr position
      incr lockups
    }
    [$inst findITerm SI] connect $previous
    set previous [net_of $block [$inst findITerm QN] "scan_net_${chain}_$position"]
    puts $file "$chain $position $name flop $clock"
    incr position
    set previous_clock $clock
    set previous_inst $inst
  }

  # drive scan_out through a buffer of its own, off the tie of the RTL
  set out_bterm [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$out_bterm getNet]
  if {$old_net ne "NULL"} {
    $out_bterm disconnect
    remove_dead_driver $old_net
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  $buffer setLocation {*}[$previous_inst getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous
  set out_net [odb::dbNet_create $block "scan_out_net_$chain"]
  [$buffer findITerm Y] connect $out_net
  $out_bterm connect $out_net
}
close $file
global_connect

# keep the chains' output buffers as the other port buffers
for {set chain 0} {$chain < $scan(chains)} {incr chain} {
  [$block findInst "scan_out_buffer_$chain"] setDoNotTouch 1
}

# report the chain lengths
set lengths [lmap members $chains { llength $members }]
puts "scan: $scan(chains) chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, $lockups lockup latches"

# legalize, repair and legalize again
detailed_placement
estimate_parasitics -placement
repair_design {*}$tool_options(repair_design)
repair_timing -setup -setup_margin $place(setup_margin)
detailed_placement -max_displacement $place(max_displacement)
check_placement

report_design_area > $report_dir/5_place_area.txt
write_db $flow_dir/5_place.odb
write_def $flow_dir/5_place.def

# estimate the congestion by a global route that is not kept
set_global_routing_layer_adjustment $route(signal_layers) $route(layer_adjustment)
global_route -allow_congestion -congestion_report_file $report_dir/5_place_congestion.rpt
