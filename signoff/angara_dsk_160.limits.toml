# Angara-DSK top (angara_dsk), with four dsk_adc partitions, 160 MHz grade of the same die
kind = "block"
kit = "ihp-sg13g2"
cells = 20000                      # twice the top's own planned 10,000 instances

[limits]
ir_drop_pct = 1.12                 # 1.4% at 1.25 times peak power; each partition holds the other 0.6%

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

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
name = ["link0_clk", "link1_clk", "link2_clk", "link3_clk"]
modes = ["func", "mbist"]
period_ns = 6.25
uncertainty_ns = [0.05, 0.1875]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "mbist"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = "tck"
modes = ["func", "mbist"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Link ports, west edge, on each link clock
[[timing.port]]
name = ["link*_data*", "link*_valid"]
modes = ["func", "mbist"]
input_ns = [0.0, 3.4]

# Deskewed outputs, east edge, on the core clock
[[timing.port]]
name = ["out_data*", "out_valid"]
modes = ["func", "mbist"]
output_ns = [0.0, 3.0]

# Step-fire request to the calibration pulser, north edge
[[timing.port]]
name = "step_fire"
modes = ["func", "mbist"]
output_ns = [0.0, 4.1]

# Register ring, north edge, on the ring clock
[[timing.port]]
name = ["ring_in_valid", "ring_in_data*"]
modes = ["func", "mbist"]
input_ns = [0.0, 18.0]

[[timing.port]]
name = ["ring_out_valid", "ring_out_data*"]
modes = ["func", "mbist"]
output_ns = [0.0, 18.0]

# Drivers and loads at every port
[[timing.port]]
name = ["core_clk", "link0_clk", "link1_clk", "link2_clk", "link3_clk", "ring_clk", "tck"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# Eight deskewed samples every core cycle, from the sustained workload run
[[goal]]
figure = "bench_samples_per_cycle"
min = 8.0

# Outline at RTL freeze: the partition column with its channels and input
# strip, and a strip of about 370 um east of it for the top's own cells and
# macros (the capture macro turned north-south, its halos, and a corridor
# no narrower than the first full pass routed beside its macros)
[[goal]]
figure = "die_area_um2"
max = 4400000.0
