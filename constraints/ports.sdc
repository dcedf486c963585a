# Port budgets by interface

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# ROP request and response, west, 40% of clk
set clk_outside [at_mean_arrival clk]
set rop_inputs [get_ports {rop_req_valid rop_req_tile[*] rop_req_sector[*] rop_req_op[*] rop_req_mask[*] rop_req_data[*] rop_req_index[*] rop_req_format[*] rop_rsp_ready}]
set rop_outputs [get_ports {rop_req_ready rop_rsp_valid rop_rsp_data[*]}]
set rop_budget [expr {0.40 * $clk_period}]
set_input_delay {*}$clk_outside -max $rop_budget $rop_inputs
set_input_delay {*}$clk_outside -min 0 $rop_inputs
set_output_delay {*}$clk_outside -max $rop_budget $rop_outputs
set_output_delay {*}$clk_outside -min 0 $rop_outputs

# L2 write, read, return and eviction, east, 50% of clk
set l2_inputs [get_ports {l2_wr_ready l2_rd_ready l2_ret_valid l2_ret_data[*] l2_evict_valid l2_evict_tile[*]}]
set l2_outputs [get_ports {l2_wr_valid l2_wr_tile[*] l2_wr_half l2_wr_evict l2_wr_data[*] l2_wr_byte_enable[*] l2_rd_valid l2_rd_tile[*] l2_rd_sector[*] l2_ret_ready l2_evict_ready}]
set l2_budget [expr {0.50 * $clk_period}]
set_input_delay {*}$clk_outside -max $l2_budget $l2_inputs
set_input_delay {*}$clk_outside -min 0 $l2_inputs
set_output_delay {*}$clk_outside -max $l2_budget $l2_outputs
set_output_delay {*}$clk_outside -min 0 $l2_outputs

# register port, north, 50% of clk_reg
set reg_outside [at_mean_arrival clk_reg]
set reg_inputs [get_ports {reg_req reg_write reg_index[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set reg_budget [expr {0.50 * $clk_reg_period}]
set_input_delay {*}$reg_outside -max $reg_budget $reg_inputs
set_input_delay {*}$reg_outside -min 0 $reg_inputs
set_output_delay {*}$reg_outside -max $reg_budget $reg_outputs
set_output_delay {*}$reg_outside -min 0 $reg_outputs

# The tester drives tms and tdi on the falling edge of tck and samples tdo
# on the rising edge, so the inputs count from the fall.
set tap_outside [at_mean_arrival tck]
set tap_budget [expr {0.25 * $tck_period}]
set_input_delay {*}$tap_outside -clock_fall -max $tap_budget [get_ports {tms tdi}]
set_input_delay {*}$tap_outside -clock_fall -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tap_outside -max $tap_budget [get_ports tdo]
set_output_delay {*}$tap_outside -min 0 [get_ports tdo]

# scan chain ends, north, 50% of clk
set scan_budget [expr {0.50 * $clk_period}]
set_input_delay {*}$clk_outside -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$clk_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$clk_outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$clk_outside -min 0 [get_ports {scan_out[*]}]
