# Stage 9: flat copy of a mode's constraints for hand-off

source flow/common.tcl
set mode $::env(MODE)
set handoff_dir $::env(HANDOFF_DIR)
set work_dir $::env(HANDOFF_WORK)

# read the slow corner, the layout and its parasitics
foreach lib $corner_libs(ss) {
  read_liberty $lib
}
read_db $work_dir/handoff.odb
set top [[ord::get_db_block] getName]
read_spef $handoff_dir/${top}_ss.spef

# port budgets count from the mean clock arrival of the built tree
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set sdc $handoff_dir/${top}_$mode.sdc
write_sdc $sdc

# check that the budgets found the tree
set file [open $sdc]
set text [read $file]
close $file
set referred [regexp -all -- {-reference_pin} $text]
if {$referred == 0} {
  error "handoff: $sdc has no port delay referred to a clock pin of the tree"
}
puts "handoff: $mode constraints written, $referred port delays from the tree's mean arrival"
