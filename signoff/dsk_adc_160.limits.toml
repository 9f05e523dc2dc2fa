# Angara-DSK partition (dsk_adc), placed four times in angara_dsk, 160 MHz grade of the same die
kind = "block"
kit = "ihp-sg13g2"
cells = 32000                      # twice the planned 16,000 instances

[limits]
ir_drop_pct = 0.48                 # 0.6% at 1.25 times peak power; the top holds the other 1.4%

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks by mode, 160 MHz grade: setup uncertainty 3% of the period, hold 50 ps
[[timing.clock]]
name = "core_clk"
modes = ["func", "mbist"]
period_ns = 6.25
uncertainty_ns = [0.05, 0.1875]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = "link_clk"
modes = ["func", "mbist"]
period_ns = 6.25
uncertainty_ns = [0.05, 0.1875]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "mbist"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Two deskewed samples every core cycle, from the sustained workload run
[[goal]]
figure = "bench_partition_samples_per_cycle"
min = 2.0

# Outline at RTL freeze: 1.5:1 at 53% starting utilization, (287,300 um2 of
# cells with scan + 115,040 um2 of macros) / 0.53, with the core margin
[[goal]]
figure = "die_area_um2"
max = 780000.0
