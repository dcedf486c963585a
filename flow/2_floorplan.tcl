# Stage 2: outline, macros, taps and pins

source flow/common.tcl
load_stage $flow_dir/1_synth.odb ss

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# sum the cells with the flops at their scan twins' size
set swapped [scan_flops]
foreach inst $swapped { set to_swap([$inst getName]) 1 }
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[info exists to_swap([$inst getName])]} {
    set master [[ord::get_db] findMaster [scan_twin [$master getName]]]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# size the core from the utilization and the aspect
set site_object [[[ord::get_db] findMaster $floorplan(tap_cell)] getSite]
set site_width [expr {[$site_object getWidth] / double($dbu)}]
set row_height [expr {[$site_object getHeight] / double($dbu)}]
set core_area [expr {($cell_area + $macro_area) / $floorplan(utilization)}]
set core_width [expr {round(sqrt($core_area / $floorplan(aspect)) / $site_width) * $site_width}]
set core_height [expr {round($core_width * $floorplan(aspect) / $row_height) * $row_height}]
set margin $floorplan(core_margin)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "floorplan: cells %.1f um2 with scan flops (%d swapped), macros %.1f um2" $cell_area [llength $swapped] $macro_area]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $tracks_tcl

# bands, scaled to the core width
set scale [expr {$core_width / [tcl::mathop::+ {*}$floorplan(band_widths)]}]
set edge $margin
foreach name $floorplan(band_names) width $floorplan(band_widths) {
  set band_left($name) $edge
  set edge [expr {$edge + $width * $scale}]
  set band_right($name) $edge
  puts [format "floorplan: band %-8s %7.2f to %7.2f um" $name $band_left($name) $band_right($name)]
}
set core_bottom $margin
set core_top [expr {$margin + $core_height}]
set halo $floorplan(halo)

# Round a height to the pitch of the macro pins' layer, so that the pins
# lie on tracks and the macro stays inside the core.
proc pin_grid {value direction} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
  set pitch [expr {([lindex $tracks 1] - [lindex $tracks 0]) / double($dbu)}]
  if {$direction eq "ceil"} {
    return [expr {ceil($value / $pitch - 1e-9) * $pitch}]
  }
  return [expr {floor($value / $pitch + 1e-9) * $pitch}]
}

# find the macros by master, in bank and row order
proc macros_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      regexp {(\d+)\D*$} [regsub {\.u_macro$} [$inst getName] ""] -> index
      lappend found [list $index $inst]
    }
  }
  return [lmap pair [lsort -integer -index 0 $found] { lindex $pair 1 }]
}
set meta_macros [macros_of $block $floorplan(meta_master)]
set stage_macros [macros_of $block $floorplan(stage_master)]
puts "floorplan: [llength $meta_macros] metadata and [llength $stage_macros] staging macros"

# metadata: four rows of four in the control band, two at each end; each
# pair of banks faces one pin channel and the pairs stand back to back
set meta_master [[lindex $meta_macros 0] getMaster]
set meta_width [expr {[$meta_master getWidth] / double($dbu)}]
set meta_height [expr {[$meta_master getHeight] / double($dbu)}]
set control_middle [expr {($band_left(control) + $band_right(control)) / 2}]
set meta_columns [list \
  $band_left(control) \
  [expr {$control_middle - $halo - $meta_width}] \
  [expr {$control_middle + $halo}] \
  [expr {$band_right(control) - $meta_width}]]
set meta_rows [list \
  [pin_grid $core_bottom ceil] \
  [pin_grid [expr {$core_bottom + $meta_height + 2 * $halo}] ceil] \
  [pin_grid [expr {$core_top - 2 * $meta_height - 2 * $halo}] floor] \
  [pin_grid [expr {$core_top - $meta_height}] floor]]
foreach inst $meta_macros {
  set bank [lsearch $meta_macros $inst]
  set row [lindex $meta_rows [expr {$bank / 4}]]
  set column [lindex $meta_columns [expr {$bank % 4}]]
  place_macro -macro_name [$inst getName] -location [list $column $row] \
    -orientation [lindex $floorplan(meta_orients) [expr {$bank % 4}]]
}

# staging: two columns of four, backs together, spread with corridors
# between them. Even tile rows go to column A (pins west) and odd rows to
# column B (pins east), so each sector and each drain beat uses both.
set stage_master [[lindex $stage_macros 0] getMaster]
set stage_width [expr {[$stage_master getWidth] / double($dbu)}]
set stage_height [expr {[$stage_master getHeight] / double($dbu)}]
set staging_middle [expr {($band_left(staging) + $band_right(staging)) / 2}]
set stage_columns [list [expr {$staging_middle - $halo - $stage_width}] [expr {$staging_middle + $halo}]]
foreach inst $stage_macros {
  set index [lsearch $stage_macros $inst]
  set row [pin_grid [expr {$core_bottom + ($index / 2) * ($stage_height + $floorplan(stage_corridor))}] ceil]
  set column [lindex $stage_columns [expr {$index % 2}]]
  place_macro -macro_name [$inst getName] -location [list $column $row] \
    -orientation [lindex $floorplan(stage_orients) [expr {$index % 2}]]
}

# fix the macros and give them halos
set halo_dbu [expr {round($halo * $dbu)}]
foreach inst [concat $meta_macros $stage_macros] {
  $inst setPlacementStatus FIRM
  $inst setHalo $halo_dbu $halo_dbu $halo_dbu $halo_dbu 0
}

# Return the side of a macro that its signal pins face.
proc pin_side {inst} {
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set pin_box [$iterm getBBox]
      if {[$pin_box xMin] + [$pin_box xMax] < [$box xMin] + [$box xMax]} {
        return west
      }
      return east
    }
  }
}

# Remove the rows that overlap a box, putting back the parts beside it that
# are at least the minimum width.
proc cut_rows {block box min_width} {
  lassign $box left bottom right top
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] >= $top || [$row_box yMax] <= $bottom || [$row_box xMin] >= $right || [$row_box xMax] <= $left} {
      continue
    }
    set site [$row getSite]
    set step [$row getSpacing]
    lassign [$row getOrigin] origin_x origin_y
    set row_end [$row_box xMax]
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    set right_start [expr {$origin_x + int(ceil(($right - $origin_x) / double($step))) * $step}]
    foreach {start end suffix} [list $origin_x $left a $right_start $row_end b] {
      set sites [expr {int(floor(($end - $start) / double($step)))}]
      if {$sites * $step >= $min_width} {
        odb::dbRow_create $block ${name}_$suffix $site $start $origin_y $orient HORIZONTAL $sites $step
      }
    }
  }
}

# Widen the staging macros' halos on their pin side and take the rows out
# there. The read and write data pins fill every M4 track of two 12.3 um
# stretches of that edge, and their escapes and via stacks need the strip
# free of cells.
set keepout_dbu [expr {round(($halo + $floorplan(pin_keepout)) * $dbu)}]
set row_min_dbu [expr {round($floorplan(row_min_width) * $dbu)}]
foreach inst $stage_macros {
  set box [$inst getBBox]
  if {[pin_side $inst] eq "west"} {
    $inst setHalo $keepout_dbu $halo_dbu $halo_dbu $halo_dbu 0
    set strip [list [expr {[$box xMin] - $keepout_dbu}] [expr {[$box yMin] - $halo_dbu}] [$box xMin] [expr {[$box yMax] + $halo_dbu}]]
  } else {
    $inst setHalo $halo_dbu $halo_dbu $keepout_dbu $halo_dbu 0
    set strip [list [$box xMax] [expr {[$box yMin] - $halo_dbu}] [expr {[$box xMax] + $keepout_dbu}] [expr {[$box yMax] + $halo_dbu}]]
  }
  cut_rows $block $strip $row_min_dbu
}
puts "floorplan: staging pin edges kept clear for [expr {$halo + $floorplan(pin_keepout)}] um"

# cut rows around the halos and place taps
tapcell -tapcell_master $floorplan(tap_cell) -endcap_master $floorplan(tap_cell) \
  -distance $floorplan(tap_distance) -halo_width_x $halo -halo_width_y $halo \
  -row_min_width $floorplan(row_min_width)

# sort the ports by edge and byte lane
set lanes_west [lrepeat $floorplan(bytes) {}]
set lanes_east [lrepeat $floorplan(bytes) {}]
set control_west {}
set control_east {}
set north_register {}
set half_bits [expr {8 * $floorplan(bytes)}]
foreach name [lsort -dictionary [lmap bterm [$block getBTerms] { $bterm getName }]] {
  set bit -1
  regexp {\[(\d+)\]$} $name -> bit
  switch -regexp -- $name {
    {^rop_(req|rsp)_data\[} {
      lset lanes_west [expr {$bit / 8}] [concat [lindex $lanes_west [expr {$bit / 8}]] [list $name]]
    }
    {^rop_req_mask\[} {
      lset lanes_west $bit [concat [lindex $lanes_west $bit] [list $name]]
    }
    {^l2_(wr|ret)_data\[} {
      set byte [expr {($bit % $half_bits) / 8}]
      lset lanes_east $byte [concat [lindex $lanes_east $byte] [list $name]]
    }
    {^l2_wr_byte_enable\[} {
      set byte [expr {$bit % $floorplan(bytes)}]
      lset lanes_east $byte [concat [lindex $lanes_east $byte] [list $name]]
    }
    {^(rop_|clk$|rst_n$)} { lappend control_west $name }
    {^l2_} { lappend control_east $name }
    {^(scan_|test_mode)} {}
    default { lappend north_register $name }
  }
}

# keep clk and rst_n in the middle of the west control group
set control_west [lsearch -all -inline -not -regexp $control_west {^(clk|rst_n)$}]
set middle [expr {[llength $control_west] / 2}]
set control_west [linsert $control_west $middle clk rst_n]

# Snap a coordinate to the nearest track of a layer.
proc snap_to_track {block layer_name value} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set dbu [$block getDbUnitsPerMicron]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set origin [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $origin}]
  return [expr {($origin + round(($value * $dbu - $origin) / double($pitch)) * $pitch) / double($dbu)}]
}

# Spread a list of pins over a stretch of an edge, alternating the layers.
proc place_spread {block names side start end layers} {
  set count [llength $names]
  set step [expr {($end - $start) / double(max($count, 1))}]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  foreach name $names {
    set index [lsearch -exact $names $name]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set along [snap_to_track $block $layer [expr {$start + ($index + 0.5) * $step}]]
    switch $side {
      west  { set location [list [expr {[$die xMin] / double($dbu)}] $along] }
      east  { set location [list [expr {[$die xMax] / double($dbu)}] $along] }
      north { set location [list $along [expr {[$die yMax] / double($dbu)}]] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
  }
}

# west and east: byte lanes in matching bands, control in the middle
set lane_slots 0
foreach west $lanes_west east $lanes_east {
  set lane_slots [expr {max($lane_slots, [llength $west], [llength $east])}]
}
set control_slots [expr {max([llength $control_west], [llength $control_east])}]
set slot [expr {($core_top - $core_bottom) / double($floorplan(bytes) * $lane_slots + $control_slots)}]
set lower_lanes [expr {$floorplan(bytes) / 2}]
for {set byte 0} {$byte < $floorplan(bytes)} {incr byte} {
  set start [expr {$core_bottom + $byte * $lane_slots * $slot}]
  if {$byte >= $lower_lanes} {
    set start [expr {$start + $control_slots * $slot}]
  }
  set end [expr {$start + $lane_slots * $slot}]
  place_spread $block [lindex $lanes_west $byte] west $start $end $floorplan(side_layers)
  place_spread $block [lindex $lanes_east $byte] east $start $end $floorplan(side_layers)
}
set control_start [expr {$core_bottom + $lower_lanes * $lane_slots * $slot}]
set control_end [expr {$control_start + $control_slots * $slot}]
place_spread $block $control_west west $control_start $control_end $floorplan(side_layers)
place_spread $block $control_east east $control_start $control_end $floorplan(side_layers)

# north: register port and TAP over the staging band on the lower layer
place_spread $block $north_register north $band_left(staging) $band_right(staging) [lindex $floorplan(north_layers) 0]

# north: each chain's ends over its share of the width, on the upper layer
set scan_layer [lindex $floorplan(north_layers) 1]
set chain_width [expr {$core_width / double($scan(chains))}]
for {set chain 0} {$chain < $scan(chains)} {incr chain} {
  set middle [expr {$margin + ($chain + 0.5) * $chain_width}]
  place_spread $block [list "scan_in\[$chain\]" "scan_out\[$chain\]"] north [expr {$middle - 1}] [expr {$middle + 1}] $scan_layer
}
set core_middle [expr {$margin + $core_width / 2}]
place_spread $block {test_mode scan_en} north [expr {$core_middle - 2}] [expr {$core_middle + 2}] $scan_layer

# every port must have a place
set unplaced [lmap bterm [$block getBTerms] { expr {[$bterm getFirstPinPlacementStatus] eq "NONE" ? [$bterm getName] : [continue]} }]
if {[llength $unplaced]} {
  error "floorplan: [llength $unplaced] ports have no place, such as [lindex $unplaced 0]"
}
puts "floorplan: [llength [$block getBTerms]] ports placed"

report_design_area > $report_dir/2_floorplan_area.txt
write_db $flow_dir/2_floorplan.odb
write_def $flow_dir/2_floorplan.def
