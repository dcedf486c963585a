# SLVT share of the standard cells

set database $::env(DATABASE)
set limit $::env(SLVT_LIMIT_PCT)
if {![file exists $database]} {
  puts "check_slvt: FAIL no database $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
puts "check_slvt: read $database"

# Leave out macros and the cells without signal pins (taps, fill and
# decaps), which carry no logic whatever their implant.
array set count {L 0 R 0 SL 0}
set excluded [dict create]
set unknown [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr excluded "$name macro"
    continue
  }
  set signals [lsearch -all -inline -not -regexp [lmap mterm [$master getMTerms] { $mterm getSigType }] {POWER|GROUND}]
  if {[llength $signals] == 0} {
    dict incr excluded [regsub {_ASAP7_75t_(L|R|SL)$} $name ""]
    continue
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
    incr count($flavour)
  } else {
    dict incr unknown $name
  }
}

# list what was left out
set left_out 0
dict for {name number} $excluded {
  incr left_out $number
}
puts "check_slvt: left out $left_out instances without logic, every flavour counted together:"
foreach name [lsort [dict keys $excluded]] {
  puts [format "check_slvt:   %7d %s" [dict get $excluded $name] $name]
}
if {[dict size $unknown]} {
  puts "check_slvt: FAIL [dict size $unknown] masters of no known flavour: [dict keys $unknown]"
  exit 1
}

# share of each flavour
set cells [expr {$count(L) + $count(R) + $count(SL)}]
if {$cells == 0} {
  puts "check_slvt: FAIL no standard cells in $database"
  exit 1
}
foreach flavour {L R SL} label {LVT RVT SLVT} {
  puts [format "check_slvt: %-4s %7d cells, %5.1f %%" $label $count($flavour) [expr {100.0 * $count($flavour) / $cells}]]
}
set share [expr {100.0 * $count(SL) / $cells}]
if {$share > $limit} {
  puts [format "check_slvt: FAIL SLVT is %.1f %% of %d cells, over the limit of %.1f %%" $share $cells $limit]
  exit 1
}
puts [format "check_slvt: PASS SLVT is %.1f %% of %d cells, within the limit of %.1f %%" $share $cells $limit]
