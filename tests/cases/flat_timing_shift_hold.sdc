# a hold uncertainty wider than the hold slack of every scan port path into the partitions at either corner
set_clock_uncertainty -hold 1.5 [get_clocks {clk hclk}]
