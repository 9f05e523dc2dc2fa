# Register ring, east edge

# The ring enters from the top or the partition to the north, registered at the pin. The
# top gets 70% of the period (28 ns), as for the core pins.
set ring [at_mean_arrival ring_clk]
set_input_delay {*}$ring -max 28.0 [get_ports {ring_in_valid ring_in_data*}]
set_input_delay {*}$ring -min 0.0 [get_ports {ring_in_valid ring_in_data*}]
set_output_delay {*}$ring -max 28.0 [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$ring -min 0.0 [get_ports {ring_out_valid ring_out_data*}]

# Ring reset
# The ring host drives ring_rst_n on ring_clk with the ring bytes. It reaches this pin
# straight from the top's port, so it gets the ring pins' budget.
set_input_delay {*}$ring -max 28.0 [get_ports ring_rst_n]
set_input_delay {*}$ring -min 0.0 [get_ports ring_rst_n]

# Ring to core crossing
# Request and acknowledge pass two-flop synchronizers, and address and data are held
# while both are seen. Bound each path to one core period, the shorter clock, and
# leave hold out because the two clocks have no fixed phase.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
