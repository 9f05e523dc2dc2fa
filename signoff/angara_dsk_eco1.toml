include = "signoff/angara_dsk.limits.toml"
name = "angara_dsk_eco1"
design = "eco/design.json"

# Release 1.1: the calibration abort as a functional ECO on the routed 1.0 top.
# The RTL and bench are the patched copies, and equivalence takes the patched
# RTL's netlist.
[files]
synth = "build/angara_dsk_eco1/synth.v"
def = "build/angara_dsk_eco1/final.def"
gds = "build/angara_dsk_eco1/final.gds"

[frozen]
start = "build/angara_dsk/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # Gates of the old read multiplexer, start and load logic that no longer
  # drive anything (the stage's list of removed cells)
  "_06535_", "_06538_", "_06539_", "_06540_", "_06612_", "_06644_", "_06649_", "_06651_",
  "_06707_", "_06708_", "_06748_", "_06749_", "_06786_", "_06787_", "_06812_", "_06813_",
  "_06814_", "_06815_", "_06816_", "_06817_", "_06818_", "_06819_", "_06820_", "_06821_",
  "_06823_", "_06824_", "_06825_", "_06826_", "_06827_", "_06845_", "_06846_", "_06848_",
  "_06849_", "_06868_", "_06871_", "_06872_", "_06873_", "_06874_", "_06876_", "_06878_",
  "_06879_", "_06887_", "_06888_", "_06900_", "_06903_", "_06907_", "_06918_", "_06919_",
  "_06921_", "_06922_", "_06923_", "_07095_", "_07857_", "_07858_", "_07860_", "_07867_",
  "_07903_", "_07904_", "_07907_", "_07913_", "_08248_", "rebuffer1952", "rebuffer1958", "rebuffer1970",
  # New registers, which join the nearest core_clk leaf with a free pin
  "u_regs.cal_abort*", "u_solver.aborted*", "u_solver.clamp_next*", "u_solver.drain_count*", "u_solver.g_delay*.committed*", "u_solver.row_pending*", "u_step_seq.stopping*"
]
reason = "the patched netlist replaces the cones of the changed registers, so their old gates are swept, and each new register is a new sink of the core_clk tree on an existing leaf"


# ECO goals, from the count of the patched netlist's cones (derived in the plan)
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 525

[[goal]]
figure = "cells_removed"
max = 64

[[goal]]
figure = "nets_rerouted"
max = 1750

[[mode]]
name = "func"
sdc = ["constraints/angara_dsk/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/angara_dsk/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/angara_dsk/mbist.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "dsk_adc"
lef = "build/dsk_adc/dsk_adc.lef"
gds = "build/dsk_adc/final.gds"
lib = { slow = "build/dsk_adc/dsk_adc_slow.lib", typical = "build/dsk_adc/dsk_adc_typ.lib", fast = "build/dsk_adc/dsk_adc_fast.lib" }

# Test access port and scan, which the specification leaves to the block. The tester
# gets 40% of each period outside.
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
input_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_out*"
modes = ["func", "mbist"]
output_ns = [0.0, 3.0]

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
reason = "the BIST start toggle, its fault select and the BIST status each pass a two-flop synchronizer, and change only between runs"

[[crossing]]
scheme = "other"
from = ["trst_n"]
modes = ["func", "mbist"]
reason = "trst_n clears the TAP directly, as IEEE 1149.1 allows, and is released while tms is high, which holds the TAP in Test-Logic-Reset on any tck edge"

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
