# Core clock ports: deskewed lanes on the east edge, step request on the north edge

set writer [at_mean_arrival core_clk]
set_output_delay {*}$writer -max 3.0 [get_ports {out_data* out_valid}]
set_output_delay {*}$writer -min 0.0 [get_ports {out_data* out_valid}]
set_output_delay {*}$writer -max 4.1 [get_ports step_fire]
set_output_delay {*}$writer -min 0.0 [get_ports step_fire]

# Scan chains
# Outside scan mode scan_en holds every chain, yet the scan pins stay wired to the flops,
# so they get 3.0/7.52 of the core period here (40%, 3.0 ns at 7.52 ns).
set scan_budget [expr {$core_period * 3.0 / 7.52}]
set_input_delay {*}$writer -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$writer -min 0.0 [get_ports scan_in*]
set_output_delay {*}$writer -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$writer -min 0.0 [get_ports scan_out*]

# Core reset
# core_rst_n is asynchronous and only reaches the reset synchronizers on core_clk and tck here. Bound it to one
# core period and drop the hold check, which has no clock to refer to.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
