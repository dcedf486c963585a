# Stage 9: timing view of one corner for hand-off

source flow/common.tcl
set corner $::env(CORNER)
set handoff_dir $::env(HANDOFF_DIR)
set work_dir $::env(HANDOFF_WORK)

# Load this corner alone. With several loaded, the fast view gets the slow
# clock to output delays.
foreach lib $corner_libs($corner) {
  read_liberty $lib
}
read_db $work_dir/handoff.odb
set top [[ord::get_db_block] getName]
read_spef $handoff_dir/${top}_$corner.spef

# The functional constraints come without set_driving_cell, because the
# timing model would count the port driver into every arc.
read_sdc $work_dir/func_views.sdc
puts [format "handoff: %s func setup slack %.1f ps, hold slack %.1f ps" $corner [worst_slack -max] [worst_slack -min]]

write_timing_model -library_name ${top}_$corner -cell_name $top $handoff_dir/${top}_$corner.lib
