# Crossings between clk and tck

# The MBIST start level crosses to clk through a two-flop synchronizer.
# Bound it to one clk period.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks tck] -to [get_clocks clk]
# The synchronizer takes its input at any phase, so there is no hold check.
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]

# The MBIST status crosses to tck through synchronized done and running
# flags, and the result bits change only where done rises. Bound it to one
# clk period.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks tck]
# The status is captured at any phase of tck, so there is no hold check.
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
