# Stage netlist for the equivalence check

source flow/common.tcl
set stage $::env(STAGE)
set out_dir $::env(NETLIST_DIR)
file mkdir $out_dir

read_db $flow_dir/$stage.odb
set block [ord::get_db_block]

# Leave out the cells without logic (taps, fill, decaps), whose masters no
# Liberty file describes.
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set signals [lsearch -all -inline -not -regexp [lmap mterm [$master getMTerms] { $mterm getSigType }] {POWER|GROUND}]
  if {[llength $signals] == 0} {
    dict set physical [$master getName] 1
  }
}
set physical [dict keys $physical]
puts "netlist: [llength $physical] cell masters without logic left out: $physical"

# write the stage as placed, scan ports and all
write_verilog -remove_cells $physical $out_dir/$stage.v
puts "netlist: wrote $out_dir/$stage.v"

# The chains end on scan_out, which the RTL ties to 0. Drop those ports in a
# second copy, so that it compares with the functional design.
set removed 0
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
    incr removed
  }
}
write_verilog -remove_cells $physical $out_dir/${stage}_functional.v
puts "netlist: wrote $out_dir/${stage}_functional.v without $removed scan_out ports"
