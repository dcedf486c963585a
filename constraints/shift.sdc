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

# In shift every scan flop takes its chain input, so the functional paths
# from clk_reg into clk end at D pins that capture nothing, and the shallow
# clk_reg tree against the deep clk tree would only buy hold buffers there.
# Those D pins get no hold check from clk_reg in this mode; capture is timed
# in func.
set_false_path -hold -from [get_clocks clk_reg] -to [get_pins -of_objects [all_registers -clock [get_clocks clk] -edge_triggered -cells] -filter "lib_pin_name == D"]
