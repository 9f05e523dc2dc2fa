# Core clock pins, east edge

# Every pin here is registered next to it, so the top gets 5.2/7.52 of the period (69%,
# 5.2 ns at 7.52 ns) to reach it from its own registers across the strip.
set top [at_mean_arrival core_clk]
set pin_budget [expr {$core_period * 5.2 / 7.52}]
set inputs [get_ports {step_arm load_* mbist_en mbist_port mbist_write mbist_read mbist_addr* mbist_data* mbist_compare mbist_expect mbist_clear scan_in*}]
set outputs [get_ports {out_* stamp_* mbist_fail* scan_out*}]
set_input_delay {*}$top -max $pin_budget $inputs
set_input_delay {*}$top -min 0.0 $inputs
set_output_delay {*}$top -max $pin_budget $outputs
set_output_delay {*}$top -min 0.0 $outputs

# Core reset
# The top releases it on a core_clk edge, and here it fans out to every core register,
# so the top gets only 3.0/7.52 of the period (40%, 3.0 ns at 7.52 ns).
set reset_budget [expr {$core_period * 3.0 / 7.52}]
set_input_delay {*}$top -max $reset_budget [get_ports core_rst_n]
set_input_delay {*}$top -min 0.0 [get_ports core_rst_n]
