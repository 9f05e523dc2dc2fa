# Functional clocks of angara_dsk

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name link0_clk -period $core_period [get_ports link0_clk]
create_clock -name link1_clk -period $core_period [get_ports link1_clk]
create_clock -name link2_clk -period $core_period [get_ports link2_clk]
create_clock -name link3_clk -period $core_period [get_ports link3_clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
create_clock -name tck -period 40.0 [get_ports tck]

# Uncertainty
# Setup uncertainty is 3% of each period.
set_clock_uncertainty -setup [expr {3 * $core_period / 100}] [get_clocks {core_clk link0_clk link1_clk link2_clk link3_clk}]
set_clock_uncertainty -setup 1.2 [get_clocks {ring_clk tck}]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
