# ECO stage on the routed database: the block's own ECO round on extracted
# parasitics. The final stage, in a session of its own, writes the final
# database, DEF, netlist and parasitics.

source flow/lib/stage.tcl
stage_open_modes 5_route {stage_read_spef 5_route}
set_dont_use $kit(dont_use)
source flow/scripts/hold_margins.tcl
source flow/scripts/timing_reports.tcl
timing_reports route

source flow/$flow(block)/eco.tcl

stage_save 5_eco
