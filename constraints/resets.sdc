# Asynchronous resets

# rst_n is asserted at any time and released through the clk reset
# synchronizer, so its pin gets a bound of one clk period and no hold check.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
# rst_n has no hold check because the synchronizer releases it.
set_false_path -hold -from [get_ports rst_n]

# rst_reg_n is released through the clk_reg reset synchronizer, so its pin
# gets a bound of one clk_reg period and no hold check.
set_max_delay -ignore_clock_latency $clk_reg_period -from [get_ports rst_reg_n]
# rst_reg_n has no hold check because the synchronizer releases it.
set_false_path -hold -from [get_ports rst_reg_n]

# trst_n resets the TAP with tck stopped, so its pin gets a bound of half a
# tck period and no hold check.
set_max_delay -ignore_clock_latency [expr {0.5 * $tck_period}] -from [get_ports trst_n]
# trst_n has no hold check because tck is stopped while it is released.
set_false_path -hold -from [get_ports trst_n]
