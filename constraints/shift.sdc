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

# Scan capture pulses clk and clk_reg together from the same tester clock, so
# the paths from clk_reg flops into clk flops (the clear-value handshake) keep
# their hold check here. Hold does not depend on the period, and this mode is
# the one that times the two clocks from one source.
