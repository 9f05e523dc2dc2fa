# Test access port, south edge

# The tester gets 40% of the tck period on each side. tdo launches on the falling edge,
# so it has half a period less inside.
set tester [at_mean_arrival tck]
set_input_delay {*}$tester -max 16.0 [get_ports {tms tdi}]
set_input_delay {*}$tester -min 0.0 [get_ports {tms tdi}]
set_output_delay {*}$tester -max 16.0 [get_ports tdo]
set_output_delay {*}$tester -min 0.0 [get_ports tdo]

# TAP reset
# trst_n clears the TAP directly and asynchronously. Bound it to one tck period and drop
# the hold check, which has no clock to refer to.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# TAP to BIST crossing
# Every bit of the BIST command and status passes a two-flop synchronizer, and the words
# change only between runs. Bound each path to one core period and leave hold out
# because the two clocks have no fixed phase.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks tck] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tck]
