# Functional clocks of dsk_adc

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name link_clk -period $core_period [get_ports link_clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

# Uncertainty
# Setup uncertainty is 3% of each period.
set_clock_uncertainty -setup [expr {3 * $core_period / 100}] [get_clocks {core_clk link_clk}]
set_clock_uncertainty -setup 1.2 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
