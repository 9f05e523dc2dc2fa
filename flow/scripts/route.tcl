# Routing stage: global route, antenna repair, fill, detailed route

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
detailed_placement
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
timing_reports global_route

# Antennas on the global routes
repair_antennas $kit(antenna_cell) -ratio_margin $block(antenna_margin)
detailed_placement
check_placement -verbose

# Fill before detailed routing, plain fill only, because decap cells break
# the kit's rule M1.b
filler_placement $kit(fill_cells)
global_connect

# Detailed route
detailed_route -output_drc [stage_report route_drc.rpt] -verbose 1
set antennas [check_antennas -report_file [stage_report antenna.rpt]]
puts "route: $antennas antenna violations"

stage_save 5_route
stage_write_spef 5_route
