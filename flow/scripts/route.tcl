# Routing stage: global route, antenna repair, decaps, detailed route, fill

source flow/lib/stage.tcl
stage_open_modes 4_cts {estimate_parasitics -placement}
set_dont_use $kit(dont_use)
source flow/scripts/hold_margins.tcl
source flow/scripts/timing_reports.tcl

# Diodes at partition pins
if {[llength $block(partitions)]} {
  source flow/scripts/partition_diodes.tcl
}

# Global route
stage_route_settings
global_route -congestion_report_file [stage_report congestion.rpt] -verbose

estimate_parasitics -global_routing
repair_design -case_ports
repair_timing -setup -setup_margin $block(setup_margin)
repair_timing -hold -hold_margin $block(hold_margin)
if {[info exists block(select_buffer)]} {
  source flow/scripts/clock_mux_selects.tcl
}
detailed_placement
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
timing_reports global_route

# The global routes are kept for the timing by path class. A trial sets
# FLOW_GLOBAL_ROUTE_ONLY to stop here, and leaves antennas, decaps and
# detailed routing out.
stage_save 5_1_global_route
write_verilog $flow(build)/5_1_global_route.v
if {[info exists ::env(FLOW_GLOBAL_ROUTE_ONLY)] && $::env(FLOW_GLOBAL_ROUTE_ONLY)} {
  exit
}

# Antennas on the global routes
repair_antennas $kit(antenna_cell) -ratio_margin $block(antenna_margin)
detailed_placement
check_placement -verbose

# Decaps in the free sites
# They go in ahead of the router, which must keep its wires clear of their
# Metal1 (rule M1.b). filler_placement stops at a gap that its masters cannot
# fill exactly, so the one-site fill closes each gap and comes out again at
# once. Those sites take plain fill after routing.
set narrow_fill [lindex $kit(fill_cells) end]
filler_placement -prefix DECAP_ [concat $kit(decap_cells) $narrow_fill]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $narrow_fill && [string match DECAP_* [$inst getName]]} {
    odb::dbInst_destroy $inst
  }
}
global_connect
check_placement -verbose
decap_report route

# Detailed route
detailed_route -output_drc [stage_report route_drc.rpt] -verbose 1
set antennas [check_antennas -report_file [stage_report antenna.rpt]]
puts "route: $antennas antenna violations"

# Plain fill in the sites that are left
filler_placement $kit(fill_cells)
global_connect

stage_save 5_route
stage_write_spef 5_route
