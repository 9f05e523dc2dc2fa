# core_clk 3 ns late at its port, as from a long feed into the block
set_clock_latency -source 3.0 [get_clocks core_clk]
