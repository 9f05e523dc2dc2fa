# One ECO round: repair on extracted parasitics, incremental global route,
# detailed route of what changed, fill

remove_fillers
stage_route_settings
global_route -start_incremental

repair_design -case_ports
repair_timing -setup -setup_margin $block(setup_margin)
repair_timing -hold -hold_margin $block(hold_margin)
detailed_placement
check_placement -verbose
source flow/scripts/trunk_tapers.tcl

global_route -end_incremental
detailed_route -output_drc [stage_report eco_drc.rpt] -verbose 1
filler_placement $kit(fill_cells)
global_connect
