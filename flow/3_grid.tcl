# Stage 3: power grid and its static drop estimate

source flow/common.tcl
load_stage $flow_dir/2_floorplan.odb ss

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails, then straps up to the M8 and M9 mesh
define_pdn_grid -name core -voltage_domains CORE -pins [lindex $grid(straps) end-4]
foreach layer $grid(rails) {
  add_pdn_stripe -grid core -layer $layer -width $grid(rail_width) -followpins
}
foreach {layer width spacing pitch offset} $grid(straps) {
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}

# Join each pair of grid layers, with the wider cut pitch where the kit's
# deck needs more space between cuts than the LEF says.
set stack [concat $grid(rails) [lmap {layer width spacing pitch offset} $grid(straps) { set layer }]]
foreach lower [lrange $stack 0 end-1] upper [lrange $stack 1 end] {
  set options {}
  foreach {from to cut} $grid(cut_pitch) {
    if {$from eq $lower && $to eq $upper} { set options [list -cut_pitch $cut] }
  }
  add_pdn_connect -grid core -layers [list $lower $upper] {*}$options
}

# Macro grid: denser M5 and M6 over the macros, joined to their M4 pins.
# Its halo is half the rows' keep-out, so the core straps still cross the
# rail of the first row beside a macro.
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE \
  -halo [lrepeat 4 [expr {$floorplan(halo) / 2}]]
foreach {layer width spacing pitch offset} $grid(macro_straps) {
  add_pdn_stripe -grid macros -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch [lindex $grid(cut_pitch) 2]

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# The kit's LEF gives the layers no resistance, and the platform's values
# leave out M8 and M9, so the drop analysis needs both.
source $rc_tcl
foreach {layer resistance} $grid(top_layer_rc) {
  set_layer_rc -layer $layer -resistance $resistance
}

# write the bump pads of each rail, a checkerboard on the bump pitch
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set pitch $grid(bump_pitch)
set first_x [expr {fmod($die_width, $pitch) / 2}]
set first_y [expr {fmod($die_height, $pitch) / 2}]
foreach net {VDD VSS} volts [list $grid(supply) 0] parity {0 1} {
  set file [open $report_dir/3_grid_$net.vsrc w]
  set count 0
  for {set i 0} {$first_x + $i * $pitch <= $die_width} {incr i} {
    for {set j 0} {$first_y + $j * $pitch <= $die_height} {incr j} {
      if {($i + $j) % 2 == $parity} {
        puts $file [format "%.3f, %.3f, %.1f, %.3f" [expr {$first_x + $i * $pitch}] [expr {$first_y + $j * $pitch}] $grid(pad_size) $volts]
        incr count
      }
    }
  }
  close $file
  puts "grid: $count $net bumps"
}

# Load the macros with their power and spread the estimated cell power over
# the taps, each by the free length of row between it and its neighbours.
set macro_spans {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram7_256x32 { set_pdnsim_inst_power -inst [$inst getName] -power [expr {$grid(meta_power_mw) * 1e-3}] }
    fakeram7_64x256 { set_pdnsim_inst_power -inst [$inst getName] -power [expr {$grid(stage_power_mw) * 1e-3}] }
    default { continue }
  }
  # take each side's own keep-out, which is wider at a staging pin edge
  set box [$inst getBBox]
  set halo [$inst getHalo]
  lappend macro_spans [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box xMax] + [$halo xMax]}] \
    [expr {[$box yMin] - [$halo yMin]}] [expr {[$box yMax] + [$halo yMax]}]]
}
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $floorplan(tap_cell)} {
    lassign [$inst getLocation] x y
    dict lappend taps $y [list $x [$inst getName]]
  }
}
set shares {}
set total 0.0
dict for {y row} $taps {
  set row [lsort -integer -index 0 $row]
  set gaps {}
  foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
    set gap [expr {[lindex $right 0] - [lindex $left 0]}]
    foreach span $macro_spans {
      lassign $span x0 x1 y0 y1
      if {$y >= $y0 && $y < $y1} {
        set gap [expr {$gap - max(0, min($x1, [lindex $right 0]) - max($x0, [lindex $left 0]))}]
      }
    }
    lappend gaps [expr {max($gap, 0)}]
  }
  set gaps [concat 0 $gaps 0]
  for {set k 0} {$k < [llength $row]} {incr k} {
    set share [expr {([lindex $gaps $k] + [lindex $gaps [expr {$k + 1}]]) / 2.0}]
    lappend shares [lindex $row $k 1] $share
    set total [expr {$total + $share}]
  }
}
foreach {name share} $shares {
  set_pdnsim_inst_power -inst $name -power [expr {$grid(cell_power_mw) * 1e-3 * $share / $total}]
}

# estimate the static drop of each rail
set_pdnsim_net_voltage -net VDD -voltage $grid(supply)
set_pdnsim_net_voltage -net VSS -voltage 0
set worst 0.0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $report_dir/3_grid_$net.vsrc \
    -voltage_file $report_dir/3_grid_$net.voltage.csv
  set file [open $report_dir/3_grid_$net.voltage.csv]
  gets $file
  set drop 0.0
  while {[gets $file line] >= 0} {
    set volts [lindex [split $line ,] end]
    set drop [expr {max($drop, $net eq "VDD" ? $grid(supply) - $volts : $volts)}]
  }
  close $file
  set percent [expr {100.0 * $drop / $grid(supply)}]
  puts [format "grid: %s worst static drop %.2f mV, %.2f%% of the supply" $net [expr {1e3 * $drop}] $percent]
  set worst [expr {max($worst, $percent)}]
}
set file [open $report_dir/3_grid_drop.txt w]
puts $file [format "worst_drop_pct %.3f\nlimit_pct %.3f" $worst $grid(drop_limit_pct)]
close $file
if {$worst > $grid(drop_limit_pct)} {
  error [format "grid: estimated drop %.2f%% is over the %.2f%% budget" $worst $grid(drop_limit_pct)]
}

write_db $flow_dir/3_grid.odb
write_def $flow_dir/3_grid.def
