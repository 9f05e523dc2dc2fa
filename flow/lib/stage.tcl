# Session start and end, shared by every stage script

set flow(block) $::env(FLOW_BLOCK)
set flow(build) $::env(FLOW_BUILD)
set flow(sdc) $::env(FLOW_SDC)

source flow/lib/kit.tcl
source flow/lib/scan.tcl
source flow/$flow(block)/setup.tcl

set_thread_count $::env(FLOW_THREADS)

proc stage_open_netlist {netlist} {
  global block flow
  kit_read_views $block(macros) slow $block(partitions)
  read_verilog $netlist
  link_design $block(name)
  read_sdc $flow(sdc)
  kit_wire_rc
}

proc stage_open {stage} {
  global block flow
  kit_read_views $block(macros) slow $block(partitions)
  read_db $flow(build)/$stage.odb
  read_sdc $flow(sdc)
  kit_wire_rc
}

proc stage_save {stage} {
  global flow
  write_db $flow(build)/$stage.odb
  write_def $flow(build)/$stage.def
}

proc stage_report {name} {
  global flow
  return $flow(build)/reports/$name
}
