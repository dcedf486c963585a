# Stage 4: scan flops

source flow/common.tcl
load_stage $flow_dir/3_grid.odb ss

set block [ord::get_db_block]
set scan_en_net [[$block findBTerm scan_en] getNet]

# Replace each plain flop on a scan clock by its scan twin of the same name,
# enabled by scan_en. The twin has more pins, so the database cannot swap
# the master in place.
set swapped 0
foreach inst [scan_flops] {
  set name [$inst getName]
  set twin [[ord::get_db] findMaster [scan_twin [[$inst getMaster] getName]]]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_en_net
  incr swapped
}
global_connect
puts "scan: $swapped flops replaced by scan flops"

# list the flops left off: asynchronous resets and the TAP clock
set kept [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match {SDF*} [$master getName]] && ![string match {ICG*} [$master getName]]} {
    dict lappend kept [$master getName] [$inst getName]
  }
}
dict for {master names} $kept {
  puts "scan: [llength $names] $master left off the chains, such as [lindex $names 0]"
}

write_db $flow_dir/4_scan.odb
