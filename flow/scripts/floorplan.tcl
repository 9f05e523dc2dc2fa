# Floorplan stage: the block's own floorplan, then the scan flop swap

source flow/lib/stage.tcl
stage_open_netlist $flow(build)/synth.v

source flow/$flow(block)/floorplan.tcl

source flow/scripts/scan_swap.tcl

file mkdir $flow(build)/reports
report_design_area > [stage_report floorplan_area.rpt]
stage_save 1_floorplan
