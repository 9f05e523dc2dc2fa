# Core clock pins, east edge

# Every pin here is registered next to it, so the top gets 70% of the period (5.2 ns)
# to reach it from its own registers across the strip.
set top [at_mean_arrival core_clk]
set inputs [get_ports {step_arm load_* mbist_en mbist_port mbist_write mbist_read mbist_addr* mbist_data* mbist_compare mbist_expect mbist_clear scan_in*}]
set outputs [get_ports {out_* stamp_* mbist_fail* scan_out*}]
set_input_delay {*}$top -max 5.2 $inputs
set_input_delay {*}$top -min 0.0 $inputs
set_output_delay {*}$top -max 5.2 $outputs
set_output_delay {*}$top -min 0.0 $outputs

# Core reset
# The top releases it on a core_clk edge, and here it fans out to every core register,
# so the top gets only 40% of the period (3.0 ns).
set_input_delay {*}$top -max 3.0 [get_ports core_rst_n]
set_input_delay {*}$top -min 0.0 [get_ports core_rst_n]
