# Link inputs, west edge

# The pin gets 4.5/7.52 of the period (60%), which at 7.52 ns is the top's 3.4 ns link
# budget plus 1.1 ns for its port buffer and the short wire to this pin. The link budget
# stays 3.4 ns at every grade, so at 6.25 ns (3.74 ns here) the top keeps 0.34 ns for
# them. The word is registered at the pin, so what is left inside is ample.
# Sign-off counts the budget from the mean arrival of link_clk at the registers. The
# flow sets link_inputs_at_port after the clock tree to count it from the edge at the
# pin instead, so that hold repair pads these inputs by the link clock's insertion delay.
if {[info exists ::link_inputs_at_port] && $::link_inputs_at_port} {
  set adc [list -clock link_clk]
} else {
  set adc [at_mean_arrival link_clk]
}
set link_budget [expr {$core_period * 4.5 / 7.52}]
set_input_delay {*}$adc -max $link_budget [get_ports {link_data* link_valid}]
set_input_delay {*}$adc -min 0.0 [get_ports {link_data* link_valid}]

# Link FIFO crossing
# Gray pointers and the overflow toggle pass two-flop synchronizers, the core reset enters
# a reset synchronizer on link_clk, and FIFO words are read only after their pointer has
# been seen. Bound each path to one core period and leave hold out because the link clock is
# only mesochronous to the core clock.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks link_clk]
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks link_clk]
