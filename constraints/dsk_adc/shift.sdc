# dsk_adc scan mode, shift and capture at 25 MHz

create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 1.2 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# test_mode moves every flop onto core_clk and bypasses the reset synchronizers. scan_en
# stays free, so that this one analysis times both shift and capture, including the
# paths between domains that now share core_clk.
set_case_analysis 1 [get_ports test_mode]

set sdc_dir [file dirname [info script]]
source $sdc_dir/boundary.sdc
source /opt/signoff/sdc.tcl

# Pins on core_clk
# The tester's 40% and the path across the top take 70% of the period (28 ns), as in
# the functional modes.
set top [at_mean_arrival core_clk]
set inputs [get_ports {link_data* link_valid core_rst_n step_arm load_* mbist_en mbist_port mbist_write mbist_read mbist_addr* mbist_data* mbist_compare mbist_expect mbist_clear ring_rst_n ring_in_* scan_en scan_in*}]
set_input_delay {*}$top -max 28.0 $inputs
set_input_delay {*}$top -min 0.0 $inputs
set_output_delay {*}$top -max 28.0 [all_outputs]
set_output_delay {*}$top -min 0.0 [all_outputs]
