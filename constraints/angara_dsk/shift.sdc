# angara_dsk scan mode, shift and capture at 25 MHz

create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 1.2 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# test_mode moves every flop onto core_clk and bypasses the reset synchronizers. scan_en
# stays free, so that this one analysis times both shift and capture, including the
# paths between domains that now share core_clk.
set_case_analysis 1 [get_ports test_mode]

# The tester holds the link and ring clocks low in scan mode. test_mode hands
# their domains to core_clk inside the partitions as well, which the
# partitions' timing views cannot show, so the held ports keep the views'
# link and ring clock pins quiet.
set_case_analysis 0 [get_ports {link0_clk link1_clk link2_clk link3_clk ring_clk}]

set sdc_dir [file dirname [info script]]
source $sdc_dir/boundary.sdc
source /opt/signoff/sdc.tcl

# Tester timing
# Every port, resets included, is driven and strobed by the tester on core_clk, with
# 40% of the period outside.
set tester [at_mean_arrival core_clk]
set inputs [get_ports {link*_data* link*_valid core_rst_n ring_rst_n ring_in_* tms tdi trst_n scan_en scan_in*}]
set_input_delay {*}$tester -max 16.0 $inputs
set_input_delay {*}$tester -min 0.0 $inputs
set_output_delay {*}$tester -max 16.0 [all_outputs]
set_output_delay {*}$tester -min 0.0 [all_outputs]
