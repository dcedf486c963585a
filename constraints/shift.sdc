# Scan shift mode

# The tester runs clk and clk_reg from one 200 MHz source in shift, so the
# two are timed as one clock and the lockup latches get real checks.
set clk_period 5000
set clk_reg_period 5000
set tck_period 20000
source constraints/clocks.sdc

# test_mode passes the resets from their pins.
set_case_analysis 1 [get_ports test_mode]
# scan_en selects the chain input of every scan flop and holds every clock
# gate open.
set_case_analysis 1 [get_ports scan_en]

source constraints/ports.sdc
source constraints/resets.sdc
source constraints/crossing_tap.sdc

# Capture pulses clk and clk_reg in separate tester cycles (integration
# notes, section Test), so a clk_reg flop never changes in a cycle in which a
# clk flop captures. The D pins of clk flops therefore get no hold check from
# clk_reg. Setup between the two is timed here at the tester period, which is
# all that separate pulses leave.
set_false_path -hold -from [get_clocks clk_reg] -to [get_pins -of_objects [all_registers -clock [get_clocks clk] -edge_triggered -cells] -filter "lib_pin_name == D"]
