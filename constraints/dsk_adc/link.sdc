# Link inputs, west edge

# The top's 3.4 ns link budget plus 1.1 ns for its port buffer and the short wire to
# this pin. The word is registered at the pin, so the 2.8 ns left is ample.
# Sign-off counts the budget from the mean arrival of link_clk at the registers. The
# flow sets link_inputs_at_port after the clock tree to count it from the edge at the
# pin instead, so that hold repair pads these inputs by the link clock's insertion delay.
if {[info exists ::link_inputs_at_port] && $::link_inputs_at_port} {
  set adc [list -clock link_clk]
} else {
  set adc [at_mean_arrival link_clk]
}
set_input_delay {*}$adc -max 4.5 [get_ports {link_data* link_valid}]
set_input_delay {*}$adc -min 0.0 [get_ports {link_data* link_valid}]

# Link FIFO crossing
# Gray pointers and the overflow toggle pass two-flop synchronizers, the core reset enters
# a reset synchronizer on link_clk, and FIFO words are read only after their pointer has
# been seen. Bound each path to one period and leave hold out because the link clock is
# only mesochronous to the core clock.
set_max_delay 7.52 -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks core_clk]
set_max_delay 7.52 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks link_clk]
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks link_clk]
