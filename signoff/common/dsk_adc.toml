# Partition configuration that both speed grades share

[files]
synth = "build/dsk_adc/synth.v"
def = "build/dsk_adc/final.def"
gds = "build/dsk_adc/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dsk_adc/func.sdc"]
vars = { CORE_PERIOD_NS = "$core_period_ns" }

[[mode]]
name = "shift"
sdc = ["constraints/dsk_adc/shift.sdc"]
vars = { CORE_PERIOD_NS = "$core_period_ns" }

[[mode]]
name = "mbist"
sdc = ["constraints/dsk_adc/mbist.sdc"]
vars = { CORE_PERIOD_NS = "$core_period_ns" }

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

# The top's macros, which the top's testbench needs around this partition
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# Pin budgets, derived from the top's port budgets. Every pin but clocks, resets and
# test controls is registered next to it, so the top gets most of each period. The
# core and link pins follow the grade as shares of the period: 4.5, 5.2 and 3.0 ns at
# 7.52 ns, cut just below so that the constraints' exact shares always hold them.
[[timing.port]]
name = ["link_data*", "link_valid"]
modes = ["func", "mbist"]
input_pct = [0.0, 59.840425]

[[timing.port]]
name = ["step_arm", "load_*", "mbist_en", "mbist_port", "mbist_write", "mbist_read", "mbist_addr*", "mbist_data*", "mbist_compare", "mbist_expect", "mbist_clear", "scan_in*"]
modes = ["func", "mbist"]
input_pct = [0.0, 69.148936]

[[timing.port]]
name = ["out_*", "stamp_*", "mbist_fail*", "scan_out*"]
modes = ["func", "mbist"]
output_pct = [0.0, 69.148936]

[[timing.port]]
name = "core_rst_n"
modes = ["func", "mbist"]
input_pct = [0.0, 39.893617]

[[timing.port]]
name = ["ring_in_valid", "ring_in_data*", "ring_rst_n"]
modes = ["func", "mbist"]
input_ns = [0.0, 28.0]

[[timing.port]]
name = ["ring_out_valid", "ring_out_data*"]
modes = ["func", "mbist"]
output_ns = [0.0, 28.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 28.0]
output_ns = [0.0, 28.0]

[[timing.port]]
name = ["core_clk", "link_clk", "ring_clk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# Link FIFO
[[crossing]]
scheme = "synchroniser"
from = ["u_link_fifo.write_gray*", "u_link_fifo.read_gray*", "u_link_fifo.overflow_toggle*"]
reason = "Gray pointers and the overflow toggle each pass a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_link_fifo.g_entry*"]
reason = "a FIFO word is read only after its write pointer has passed the synchronizer"

# Ring node
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request*", "u_ring_node.ack*"]
reason = "four-phase request and acknowledge, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.xfer_*", "u_ring_node.answer_*"]
reason = "address, data and answer are held while the request or acknowledge is seen"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_link_fifo.u_link_reset.*", "u_ring_node.u_core_ready.*"]
modes = ["func", "mbist"]
reason = "the core reset reaches the link write side and the ring node's core status through a reset synchronizer on each clock"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another hold the shifted bit for half a cycle"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after the floorplan"

# Partition bench: lane data, valid and over-range flags, and the FIFO flags over the ring, at the partition's own pins
[[extra_bench]]
top = "dsk_adc_tb"
files = ["tb/dsk_model_pkg.sv", "tb/dsk_adc_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=limits", "+test=loads", "+test=overflow"]

[power]
workload = "test=workload"
