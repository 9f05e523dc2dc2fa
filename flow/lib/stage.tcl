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

# After the clock tree every stage times three modes at both corners: the
# sign-off constraints, the same with the link inputs counted from the link
# clock's edge at the port, and scan. The second mode exists for hold repair,
# which then pads the link inputs by the link tree's insertion delay. Port
# budgets count from the tree's mean arrival, so parasitics come before the
# constraints.
proc stage_open_modes {stage parasitics} {
  global block flow kit
  read_lef $kit(tech_lef)
  read_lef $kit(cell_lef)
  foreach master $block(macros) {
    read_lef [kit_macro_lef $master]
  }
  foreach part $block(partitions) {
    read_lef [kit_partition_lef $part]
  }
  foreach corner {slow fast} {
    set flow(libs,$corner) [kit_corner_libs $block(macros) $corner $block(partitions)]
    foreach lib $flow(libs,$corner) {
      read_liberty $lib
    }
  }
  read_db $flow(build)/$stage.odb
  kit_wire_rc
  {*}$parasitics

  set ::clock_tree_built 1
  set sdc_dir [file dirname $flow(sdc)]
  foreach {mode at_port sdc} [list func 0 $flow(sdc) link 1 $flow(sdc) shift 0 $sdc_dir/shift.sdc] {
    set ::link_inputs_at_port $at_port
    read_sdc -mode $mode $sdc
    foreach corner {slow fast} {
      define_scene ${mode}_$corner -mode $mode -liberty $flow(libs,$corner)
      lappend flow(scenes) ${mode}_$corner
    }
  }
  set ::link_inputs_at_port 0
  set_mode func
  {*}$parasitics
}

# Parasitics of a routed stage, one SPEF a corner
# Extraction drops the router's patches from the session, so it runs only
# after the stage is saved, and later stages read the SPEF files.
proc stage_write_spef {stem} {
  global flow kit
  extract_parasitics -ext_model_file $kit(extraction_rules)
  write_spef $flow(build)/${stem}_nominal.spef
  set nominal [open $flow(build)/${stem}_nominal.spef]
  set text [read $nominal]
  close $nominal
  foreach corner {slow typ fast} {
    set scaled [open $flow(build)/${stem}_$corner.spef w]
    puts -nonewline $scaled [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $kit(capacitance_scale,$corner) PF"]
    close $scaled
  }
  file delete $flow(build)/${stem}_nominal.spef
}

# Before the scenes exist the slow corner's file serves all of them
proc stage_read_spef {stem} {
  global flow
  if {![info exists flow(scenes)]} {
    read_spef $flow(build)/${stem}_slow.spef
    return
  }
  foreach scene $flow(scenes) {
    read_spef -corner $scene $flow(build)/${stem}_[lindex [split $scene _] end].spef
  }
}

# Routing layers and global-route capacity, which the session does not keep
# Metal2 and Metal3 carry most of the pin access, so their capacity is cut
# furthest. That keeps detailed routing short.
proc stage_route_settings {} {
  global block
  set_routing_layers -signal $block(signal_layers) -clock $block(signal_layers)
  foreach {layers adjustment} $block(route_adjustment) {
    set_global_routing_layer_adjustment $layers $adjustment
  }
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
