# Stage 1: netlist into the database

source flow/common.tcl

foreach lib $corner_libs(ss) { read_liberty $lib }
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_verilog $::env(NETLIST)
link_design taranaki_ztm

# count what synthesis gave
read_sdc constraints/func.sdc
report_design_area > $report_dir/1_synth_area.txt
report_cell_usage > $report_dir/1_synth_cells.txt

write_db $flow_dir/1_synth.odb
