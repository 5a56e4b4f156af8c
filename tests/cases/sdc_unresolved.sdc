# a hand-over SDC that still counts its port budgets from the clock arrival helper, which the chip
# does not have; the read-back must refuse it
create_clock -name clk -period 8.47 [get_ports clk]
create_clock -name hclk -period 20.0 [get_ports hclk]
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 3.4 [get_ports sample*]
set_input_delay {*}$core -min 0.0 [get_ports sample*]
