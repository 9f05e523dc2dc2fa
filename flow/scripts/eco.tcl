# ECO stage on the routed database: the block's own ECO round on extracted
# parasitics, then the final database, DEF, netlist and parasitics

source flow/lib/stage.tcl
stage_open_modes 5_route {stage_read_spef 5_route}
set_dont_use $kit(dont_use)
source flow/scripts/hold_margins.tcl
source flow/scripts/timing_reports.tcl
timing_reports route

source flow/$flow(block)/eco.tcl

stage_save 6_final
write_def $flow(build)/final.def
write_verilog $flow(build)/final.v

stage_write_spef final
stage_read_spef final
timing_reports final
check_antennas -report_file [stage_report final_antenna.rpt]
detailed_route -check_only -output_drc [stage_report final_drc.rpt]
