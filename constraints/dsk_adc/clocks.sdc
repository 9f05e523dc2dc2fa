# Functional clocks of dsk_adc

create_clock -name core_clk -period 7.52 [get_ports core_clk]
create_clock -name link_clk -period 7.52 [get_ports link_clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

# Uncertainty
set_clock_uncertainty -setup 0.2256 [get_clocks {core_clk link_clk}]
set_clock_uncertainty -setup 1.2 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
