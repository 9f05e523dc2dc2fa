# angara_dsk settings by stage of the flow

set block(name) angara_dsk
set block(macros) {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}
set block(partitions) {dsk_adc}
set block(coefficient_macro) RM_IHPSG13_1P_64x64_c2_bm_bist
set block(capture_macro) RM_IHPSG13_1P_256x48_c2_bm_bist

# Floorplan
# Partitions stand in a column on the west edge, u_adc0 at the north end. A
# channel of ten rows (37.8 um) keeps within the 40 um limit and leaves the
# partitions on the row grid.
set block(core_space) {3.78 3.78 4.80 4.80}
set block(channel_rows) 10
# A strip of 30 sites west of the column holds the link input buffers, with a
# pair of TopMetal1 straps of its own wide enough for TopVia2
set block(input_strip) 14.4
# The corridor between the column and the macros holds the top's cells, the
# clock spine and every north-south bus (its width is derived in the plan)
set block(corridor) 230.0
# The four macros stand in one column east of the corridor, turned so that
# their bottom-edge pins face west. The column's east side keeps only the
# keep-out, since the lanes cross the macros on Metal5 to the east pins.
set block(macro_orientation) R270
set block(pin_edge_facing) west
set block(east_margin) 10.0
set block(macro_gap) 20.0
set block(signal_layers) Metal2-Metal5
set block(pin_layer) Metal3
set block(lane_pin_layer) Metal5
# North and south pins take two layers and stand 4 um apart, so that the
# scan and test group does not crowd one layer's tracks where it leaves
set block(pin_layer_vertical) {Metal2 Metal4}
set block(pin_spacing) 4
set block(halo_x) 10.0
set block(halo_y) 10.0
# The core clock and reset enter the east edge in the gap between the
# coefficient and capture macros, with out_valid beside them
set block(gap_pins) {core_clk core_rst_n out_valid}

# Pin edges, first match wins, the rest on the east edge
# Scan chains 0 to 7 run through u_adc0 and u_adc1 in the northern half, so
# their ports stand on the north edge, and the rest on the south edge.
set block(pin_edges) {
  link* west
  step_fire north ring_* north
  scan_in?[0-7]? north scan_out?[0-7]? north
  tck south tms south tdi south tdo south trst_n south
  test_mode south scan_* south
}

# Partition pins that face the west edge
set block(partition_west_pins) link_*

# Power grid
set block(supply_layer) TopMetal2
set block(rail_width) 0.44
set block(strap_width) 6.0
set block(strap_pitch) 50.4
set block(strap_offset) 12.0
# Each rail joins a corridor strap through a stack two cuts wide, so the
# stacks leave most of the Metal2 and Metal4 tracks under the strap free for
# the north-south buses. A row draws a few microamperes at each strap.
set block(rail_via_columns) 2
# The corridor straps carry a third of the column's current beside the
# trunks, so they are wider than those over the channels (derived in the
# plan)
set block(corridor_strap_width) 16.0
set block(top_strap_width) 14.0
set block(strip_strap_width) 2.0
set block(strip_strap_spacing) 1.64
set block(strip_strap_offset) 1.2
set block(top_strap_pitch) 60.0
set block(top_strap_offset) 20.0
# Three pairs of TopMetal1 trunks over the macro column, ground first, where
# the turned macros have their ground pins (derived in the plan)
set block(supply_trunk_pairs) 3
set block(supply_trunk_width) 18.6
set block(supply_trunk_spacing) 2.4
set block(supply_trunk_overhang) 6.0
# Each macro supply pin joins a trunk through a stack two cuts wide, so the
# column's current stays in the trunks instead of running along the pins
set block(macro_via_columns) 2
# A capture macro's supply pins join the trunks only within 100 um of its
# 596 um, about its middle, so the column's current stays in the trunks
set block(capture_supply_span) 100.0

# Placement
set block(density) 0.60
# step_fire has 4.1 ns outside, so its register stands at the north pin
set block(port_registers) {step_fire}
# Each coefficient macro's copy of the BIST expected bit stands at its read
# data, so that only the fail bit crosses the column
set block(macro_registers) {u_coef_table.g_macro*.expect_copy*}
# Each SRAM gets its own buffer on the nets that reach several of them
set block(branch_buffer) sg13g2_buf_4
set block(branch_buffer_offset) 4.0
set block(branch_fanout) 8

# Scan
# The top's own flops form chains 16 and 17. Chains 0 to 15 run through the
# partitions.
set block(scan_chains) 2
set block(scan_first_port) 16
set block(scan_max_length) 1000
set block(scan_enable) scan_en
set block(scan_in) scan_in
set block(scan_out) scan_out
# Built with list so that each pattern keeps its escapes; the database keeps
# a bus bit's brackets escaped in an instance name
set block(sync_first_stage) [list {*.meta} {*.meta$*} {*.meta\[*\]*} {*.meta\\\[*\\\]*}]
set block(lockup_latch) sg13g2_dllrq_1

# Spare cells
# Two columns in the corridor, a quarter of its width in from each side,
# clusters at most 90 um apart and alternating between the columns, so each
# column holds one every 180 um. One cluster stands in the input strip at each
# partition's height, one at the mouth of each channel between partitions for
# the cells that the placer puts there, and one in the gap between the macro
# pairs for the port buffers at the east edge, 180 um beyond the corridor's
# east column.
set block(spare_regions) {corridor channels strip gap}
set block(spare_grid) {90 300 0.25}
set block(spare_shift) 40.0
set block(spare_cluster_width) 24.0
set block(spare_cells) {
  inv sg13g2_inv_2 2
  nand2 sg13g2_nand2_2 2
  nor2 sg13g2_nor2_2 2
  and2 sg13g2_and2_2 1
  or2 sg13g2_or2_2 1
  xor2 sg13g2_xor2_1 1
  mux2 sg13g2_mux2_2 1
  a21oi sg13g2_a21oi_2 1
  o21ai sg13g2_o21ai_1 1
  buf sg13g2_buf_4 1
  flop sg13g2_sdfrbp_2 1
}
set block(spare_ties) {tie sg13g2_tielo 4}
set block(spare_tie_fanout) 8
set block(spare_flop) sg13g2_sdfrbp_2
set block(spare_clock) core_clk
set block(spare_clock_pin) CLK

# Clock tree
# The partitions' clock pins are sinks with the latency that their views give,
# so the top's own registers are balanced to the partitions' registers.
set block(clock_fanout) 8
set block(clock_skew) 0.10
set block(trunk_rule) clock_trunk
set block(trunk_width) 0.40
# Each SRAM is clocked this much ahead of the registers that take its read
# data (lower and upper bound in ns), from its own buffer
set block(macro_clock_lead) {0.15 0.25}
set block(macro_clock_buffer) sg13g2_buf_4
set block(macro_clock_masters) {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set block(macro_clock_slew) 0.15
set block(clock_ports) {core_clk link0_clk link1_clk link2_clk link3_clk ring_clk tck}

# The link ports end at partition pins beside them. The tree builder puts the
# first cell of ring_clk (its root buffer) 695 um and of tck (the TAP's test
# mux) 287 um from the port, so those ports drove a long wire themselves
# (0.11 pF on ring_clk), whose delay a timing model that lumps the load at
# the pin reads 6 ps short. Like core_clk, both get a buffer against the pin.
set block(clock_port_buffers) {core_clk ring_clk tck}

# The clock muxes' selects get a buffer each beside the mux
set block(select_buffer) sg13g2_buf_2

# Repair after the tree
# Every switching port gets a buffer. The link input buffers land in the
# strip between the west edge and the partition column, beside their ports.
set block(port_buffers) {-inputs -outputs}
set block(setup_margin) 0.05
# With both corners loaded the flow read hold on scan_en into the capture
# buffer's registers 75 ps better than sign-off and flat timing did (+0.089
# against +0.014 and -0.001 ns), so the top repairs hold to 0.10 ns
set block(hold_margin) 0.10
set block(hold_uncertainty) 0.05
set block(sram_hold_margin) 0.10

# Routing
# The corridor east of the partitions carries the vertical buses and the
# scan group, so the top keeps more of Metal2 than the partition does
set block(route_adjustment) {Metal2 0.40 Metal3 0.50 Metal4-Metal5 0.15}
set block(antenna_margin) 10
