# Views of a routed level: LEF and one Liberty a session
# Each corner is written in a session that loads only that corner, because
# with several loaded the fast view takes the slow corner's clock-to-output
# and hides hold misses at the top.

set flow(block) $::env(FLOW_BLOCK)
set flow(build) $::env(FLOW_BUILD)
set corner $::env(FLOW_CORNER)
source flow/lib/kit.tcl
source flow/lib/scan.tcl
source flow/$flow(block)/setup.tcl
set_thread_count $::env(FLOW_THREADS)

# Constraints without driving cells
# The views are read a level up with its own drivers. A driving cell here
# would count into every arc of the model.
set sdc_dir $flow(build)/abstract/sdc_$corner
file mkdir $sdc_dir
foreach path [glob [file dirname $::env(FLOW_SDC)]/*.sdc] {
  set source_file [open $path]
  set copy [open $sdc_dir/[file tail $path] w]
  foreach line [split [read $source_file] \n] {
    if {![string match "set_driving_cell*" [string trim $line]]} {
      puts $copy $line
    }
  }
  close $source_file
  close $copy
}

# Routed level with its extracted parasitics
# A trial names an earlier stage in FLOW_ABSTRACT_STAGE, whose wires are
# estimated from its global routes, with the same wire values at every corner.
if {![info exists block(partitions)]} {
  set block(partitions) {}
}
if {![info exists block(abstract_stage)]} {
  set block(abstract_stage) 6_final
}
if {[info exists ::env(FLOW_ABSTRACT_STAGE)]} {
  set block(abstract_stage) $::env(FLOW_ABSTRACT_STAGE)
}
kit_read_views $block(macros) $corner $block(partitions)
read_db $flow(build)/$block(abstract_stage).odb
if {$block(abstract_stage) eq "6_final"} {
  read_spef $flow(build)/final_$corner.spef
} else {
  kit_wire_rc
  estimate_parasitics -global_routing
}
set ::clock_tree_built 1
read_sdc $sdc_dir/[file tail $::env(FLOW_SDC)]

write_timing_model -library_name $block(name)_$corner $flow(build)/$block(name)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $flow(build)/$block(name).lef
}
