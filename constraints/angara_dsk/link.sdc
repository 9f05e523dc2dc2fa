# Link inputs, west edge

# The ADC launches each word 0 to 3.4 ns after its link clock edge. Sign-off counts the
# budget from the mean arrival of the link clock at the registers. The flow sets
# link_inputs_at_port after the clock tree to count it from the edge at the port
# instead, so that hold repair pads these inputs by the link clock's insertion delay.
foreach lane {0 1 2 3} {
  if {[info exists ::link_inputs_at_port] && $::link_inputs_at_port} {
    set adc [list -clock link${lane}_clk]
  } else {
    set adc [at_mean_arrival link${lane}_clk]
  }
  set_input_delay {*}$adc -max 3.4 [get_ports "link${lane}_data* link${lane}_valid"]
  set_input_delay {*}$adc -min 0.0 [get_ports "link${lane}_data* link${lane}_valid"]
}
