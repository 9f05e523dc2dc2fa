# Register ring, north edge

set host [at_mean_arrival ring_clk]
set_input_delay {*}$host -max 18.0 [get_ports {ring_in_valid ring_in_data*}]
set_input_delay {*}$host -min 0.0 [get_ports {ring_in_valid ring_in_data*}]
set_output_delay {*}$host -max 18.0 [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$host -min 0.0 [get_ports {ring_out_valid ring_out_data*}]

# Ring reset
# The ring host drives ring_rst_n on ring_clk with the ring bytes, so it has their budget
# and the nodes' recovery and removal checks time its release.
set_input_delay {*}$host -max 18.0 [get_ports ring_rst_n]
set_input_delay {*}$host -min 0.0 [get_ports ring_rst_n]

# Ring to core crossing
# Request and acknowledge pass two-flop synchronizers, and address and data are held
# while both are seen. Bound each path to one core period, the shorter clock, and
# leave hold out because the two clocks have no fixed phase.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
