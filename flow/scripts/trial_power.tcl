# Power of a trial's global-route database on a simulated workload
# FLOW_BLOCK, FLOW_BUILD, FLOW_THREADS, POWER_VCD, POWER_SCOPE and POWER_REPORT
# are set. Wires are estimated from the global routes, at the typical corner.

set flow(block) $::env(FLOW_BLOCK)
set flow(build) $::env(FLOW_BUILD)
source flow/lib/kit.tcl
source flow/lib/scan.tcl
source flow/$flow(block)/setup.tcl
set_thread_count $::env(FLOW_THREADS)

kit_read_views $block(macros) typ $block(partitions)
read_db $flow(build)/5_1_global_route.odb
kit_wire_rc
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc constraints/$flow(block)/func.sdc
estimate_parasitics -global_routing

read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_activity_annotation > $::env(POWER_REPORT).annotation
report_power > $::env(POWER_REPORT)
report_power -instances [get_cells -filter "is_memory"] >> $::env(POWER_REPORT)
