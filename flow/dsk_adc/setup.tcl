# dsk_adc settings by stage of the flow

set block(name) dsk_adc
set block(macros) {RM_IHPSG13_2P_256x16_c2_bm_bist}
set block(partitions) {}
set block(delay_line) RM_IHPSG13_2P_256x16_c2_bm_bist

# Floorplan
set block(utilization) 0.53
set block(aspect) 1.5
set block(core_space) {3.78 3.78 4.80 4.80}
# Core of the RTL freeze (1,068.00 x 710.64 um), so that the outline stays
# that of release 1.0 for every later release
set block(core_rows) 188
set block(core_sites) 2225
set block(signal_layers) Metal2-Metal5
set block(pin_layer) Metal3
set block(west_pins) {link_*}

# Lane outputs sit 300 to 520 um above the bottom edge. At the top that keeps
# them clear of the capture macros beside u_adc3 and the coefficient macros
# beside u_adc0.
set block(lane_pins) {out_*}
set block(lane_band) {300 520}
set block(clock_pin) core_clk

# Scan ports sit just below the lane band. At the top, chains of the northern
# partitions enter from the north edge and those of the southern ones from the
# south edge, so a height near the middle keeps every partition's scan wires
# short.
set block(scan_pins) {scan_in* scan_out*}
set block(scan_band) {255 295}

# The read data register has to sit at the macro pins, so the pin side keeps
# only a narrow keep-out. Across, the keep-out leaves room for the channel's
# wiring into the filter.
set block(halo_x) 20.0
set block(halo_y) 10.0

# Power grid
set block(supply_layer) TopMetal1
set block(rail_width) 0.44
set block(strap_width) 2.2
set block(strap_pitch) 50.4
set block(strap_offset) 12.0
set block(macro_strap_width) 2.0
set block(macro_strap_pitch) 12.0
set block(macro_strap_offset) 4.0

# Placement
set block(density) 0.62

# Scan
set block(scan_chains) 4
set block(scan_first_port) 0
set block(scan_max_length) 1000
set block(scan_enable) scan_en
set block(scan_in) scan_in
set block(scan_out) scan_out
# Built with list so that each pattern keeps its escapes; the database keeps
# a bus bit's brackets escaped in an instance name
set block(sync_first_stage) [list {*.meta} {*.meta$*} {*.meta\[*\]*} {*.meta\\\[*\\\]*}]
set block(lockup_latch) sg13g2_dllrq_1

# Spare cells
# A staggered grid over the core, rows at most 150 um apart and clusters at
# most 300 um apart in a row, alternate rows offset by half, gives every cell
# a cluster within 150 um. Grid points under the delay-line macros or their
# keep-outs find no free place within the shift and are left out.
set block(spare_regions) {core}
set block(spare_grid) {150 300 0}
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

# Abstract for the top
# The top works from the routed partition and its extracted parasitics.
set block(abstract_stage) 6_final

# Clock tree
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
# The registers behind the link pins get a short branch of the link clock
set block(link_input_ports) {link_data* link_valid}
set block(link_clock_buffer) sg13g2_buf_4
set block(clock_ports) {core_clk link_clk ring_clk}

# ring_clk gets one too. Its mux can land 35 um and five rows from the pin,
# and the router then tapered the jog beside the pin over 5 um.
set block(clock_port_buffers) {core_clk link_clk ring_clk}

# Repair after the tree
set block(port_buffers) {-inputs -outputs}
set block(setup_margin) 0.05
set block(hold_margin) 0.03
set block(hold_uncertainty) 0.05
set block(sram_hold_margin) 0.10

# Routing
set block(route_adjustment) {Metal2 0.65 Metal3 0.50 Metal4-Metal5 0.15}
set block(antenna_margin) 10
