# an uncertainty wider than any setup slack, so that every corner shows a violation
set_clock_uncertainty -setup 6.0 [get_clocks clk]
