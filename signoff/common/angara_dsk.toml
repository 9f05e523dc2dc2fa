# Top configuration that both speed grades share

[files]
synth = "build/angara_dsk/synth.v"
def = "build/angara_dsk/final.def"
gds = "build/angara_dsk/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/angara_dsk/func.sdc"]
vars = { CORE_PERIOD_NS = "$core_period_ns" }

[[mode]]
name = "shift"
sdc = ["constraints/angara_dsk/shift.sdc"]
vars = { CORE_PERIOD_NS = "$core_period_ns" }

[[mode]]
name = "mbist"
sdc = ["constraints/angara_dsk/mbist.sdc"]
vars = { CORE_PERIOD_NS = "$core_period_ns" }

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# Test access port and scan, which the specification leaves to the block. The tester
# gets 40% of each period outside (3.0/7.52 of the core period on the scan pins, which
# the constraints scale with the grade).
[[timing.port]]
name = "ring_rst_n"
modes = ["func", "mbist"]
input_ns = [0.0, 18.0]

[[timing.port]]
name = ["tms", "tdi"]
modes = ["func", "mbist"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = "tdo"
modes = ["func", "mbist"]
output_ns = [0.0, 16.0]

[[timing.port]]
name = "scan_in*"
modes = ["func", "mbist"]
input_pct = [0.0, 39.893617]

[[timing.port]]
name = "scan_out*"
modes = ["func", "mbist"]
output_pct = [0.0, 39.893617]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# Ring node at the top
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request*", "u_ring_node.ack*"]
reason = "four-phase request and acknowledge, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.xfer_*", "u_ring_node.answer_*"]
reason = "address, data and answer are held while the request or acknowledge is seen"

# TAP and memory BIST
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.start_toggle*", "u_tap.inject*", "u_mbist.busy*", "u_mbist.done*", "u_capture.bist_fail*", "u_coef_table.bist_fail*", "u_adc*mbist_fail*"]
reason = "the BIST start toggle, its fault select and the BIST status each pass a two-flop synchronizer; the fault select changes on the same tck edge as the toggle and the controller takes it one core cycle after it sees the toggle change, and each status bit is a single-bit level"

[[crossing]]
scheme = "other"
from = ["trst_n"]
modes = ["func", "mbist"]
reason = "trst_n clears only the TAP state machine, instruction register, tdo and the TAP's copy of the BIST status, directly as IEEE 1149.1 allows, and is released while tms is high, which holds the TAP in Test-Logic-Reset on any tck edge. The MBIST_CTRL start toggle and fault select clear with the core reset instead, so a TAP reset neither starts a BIST run nor changes the one under way."

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func", "mbist"]
reason = "each domain releases a reset through its own reset synchronizer, and the core reset status enters the ring domain through one"

# The partition's own run checks the rest of this path, where the reset
# reaches its link and ring domains only through reset synchronizers
[[crossing]]
scheme = "other"
from = ["reset_stage*"]
to = ["u_adc*.core_rst_n"]
modes = ["func", "mbist"]
reason = "the synchronized core reset enters each partition on core_clk; inside, dsk_adc's crossings check holds it to reset synchronizers on link_clk and ring_clk"

[[crossing]]
scheme = "reset"
from = ["reset_stage[4]"]
to = ["u_ring_node.u_core_ready.*"]
modes = ["func", "mbist"]
reason = "the synchronized core reset clears the ring node's core-ready flag through a reset synchronizer on ring_clk, which releases it two ring cycles after the core reset ends"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another hold the shifted bit for half a cycle"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after the floorplan"

[power]
workload = "test=workload"

# Six TopMetal2 taps a rail, three on the north edge and three on the south,
# where the outermost TopMetal2 straps cross the rail's TopMetal1 trunks over
# the macro column
# (the power grid stage lists them in build/angara_dsk/supply_taps.txt)
sources.VDD = [
  ["TopMetal2", 1351.100, 2933.780],
  ["TopMetal2", 1351.100, 53.780],
  ["TopMetal2", 1393.100, 2933.780],
  ["TopMetal2", 1393.100, 53.780],
  ["TopMetal2", 1435.100, 2933.780],
  ["TopMetal2", 1435.100, 53.780]
]
sources.VSS = [
  ["TopMetal2", 1330.100, 2963.780],
  ["TopMetal2", 1330.100, 23.780],
  ["TopMetal2", 1372.100, 2963.780],
  ["TopMetal2", 1372.100, 23.780],
  ["TopMetal2", 1414.100, 2963.780],
  ["TopMetal2", 1414.100, 23.780]
]
