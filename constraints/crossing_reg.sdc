# Crossings between clk and clk_reg

# The clear-value handshake crosses through two-flop synchronizers and its
# data is held until the acknowledge returns. Bound each way to one clk
# period, so the data settles before the synchronized request.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk_reg] -to [get_clocks clk]
# The synchronizers take their input at any phase, so there is no hold check.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk]

# The acknowledge and the read data return to clk_reg in the same way.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks clk_reg]
# The synchronizers take their input at any phase, so there is no hold check.
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_reg]
