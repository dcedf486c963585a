# Memory test mode

set clk_period 680
set clk_reg_period 4000
set tck_period 20000
source constraints/clocks.sdc

# test_mode is low in MBIST, so the reset synchronizers drive the resets.
set_case_analysis 0 [get_ports test_mode]
# scan_en is low outside scan shift, so the flops take their functional
# inputs and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

set bist_select 1
source constraints/bist_select.sdc

source constraints/ports.sdc
source constraints/resets.sdc
source constraints/crossing_reg.sdc
source constraints/crossing_tap.sdc
