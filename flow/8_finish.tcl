# Stage 8: fill, parasitics and hand-off files

source flow/common.tcl
set ::clock_tree_built 1
load_stage $flow_dir/7_trim.odb {ss ff}

# fill the rows and tie the new cells to the grid
filler_placement $finish(fill_cells)
global_connect
check_placement

# write the database and DEF first, as extraction drops the router's patches
write_db $flow_dir/8_finish.odb
write_def $flow_dir/8_finish.def
write_verilog $flow_dir/8_finish.v

# extract each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $flow_dir/8_finish.spef
