# Global route probe of a placed layout

source flow/common.tcl

set database $::env(PROBE_DB)
set report [file rootname $database]_probe_congestion.rpt
load_stage $database ss

# route as stage 7 does, keeping nothing
source $rc_tcl
set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)
set_global_routing_layer_adjustment $route(signal_layers) $route(layer_adjustment)
global_route -allow_congestion -congestion_report_file $report -verbose

# read the crowded gcells back from the report
set file [open $report]
set text [read $file]
close $file
set pattern {violation type: (\w+) congestion\n[^\n]*\n\tcomment: capacity:(\d+) usage:(\d+) congestion:(\d+)\n\tbbox = \(([\d.]+), ([\d.]+)\)}
set spots {}
set column_width 10.0
array set overflow {}
foreach {match direction capacity usage over x y} [regexp -all -inline $pattern $text] {
  lappend spots [list $over [expr {$capacity ? double($usage) / $capacity : 99.0}] $direction $x $y $capacity $usage]
  set key [expr {int($x / $column_width)}],[string index $direction 0]
  set overflow($key) [expr {[info exists overflow($key)] ? $overflow($key) + $over : $over}]
}
puts "probe: [llength $spots] crowded gcells in $report"

# gcells furthest over
foreach spot [lrange [lsort -integer -decreasing -index 0 [lsort -real -decreasing -index 1 $spots]] 0 11] {
  lassign $spot over ratio direction x y capacity usage
  puts [format "probe: %4.0f%% %-10s at (%6.1f, %6.1f) um, %d tracks for %d" [expr {100 * $ratio}] $direction $x $y $capacity $usage]
}

# overflow by column of the die, west to east
set die [[ord::get_db_block] getDieArea]
set columns [expr {int(ceil([$die xMax] / double([[ord::get_db_block] getDbUnitsPerMicron]) / $column_width))}]
puts "probe: overflow tracks by column   horizontal   vertical"
for {set column 0} {$column < $columns} {incr column} {
  set horizontal [expr {[info exists overflow($column,H)] ? $overflow($column,H) : 0}]
  set vertical [expr {[info exists overflow($column,V)] ? $overflow($column,V) : 0}]
  puts [format "probe: x %5.0f to %5.0f um   %10d %10d" [expr {$column * $column_width}] \
    [expr {($column + 1) * $column_width}] $horizontal $vertical]
}
