# Timing by path class of one stage's database, one mode and corner a session
# FLOW_BLOCK, FLOW_BUILD, FLOW_THREADS, CLASS_MODE and CLASS_CORNER are set.
# CLASS_STAGE names the database, 5_1_global_route with estimated wires by
# default; for 6_final the parasitics come from the final stage's SPEF. The
# partition views come from FLOW_PARTITION_BUILD.

set flow(block) $::env(FLOW_BLOCK)
set flow(build) $::env(FLOW_BUILD)
set mode $::env(CLASS_MODE)
set corner $::env(CLASS_CORNER)
set stage 5_1_global_route
if {[info exists ::env(CLASS_STAGE)]} {
  set stage $::env(CLASS_STAGE)
}
source flow/lib/kit.tcl
source flow/lib/scan.tcl
source flow/$flow(block)/setup.tcl
set_thread_count $::env(FLOW_THREADS)

# Database and parasitics
# Port budgets count from the tree's mean arrival, so the parasitics come
# before the constraints and again after them.
kit_read_views $block(macros) $corner $block(partitions)
read_db $flow(build)/$stage.odb
kit_wire_rc
if {$stage eq "6_final"} {
  set parasitics [list read_spef $flow(build)/final_$corner.spef]
} else {
  set parasitics {estimate_parasitics -global_routing}
}
{*}$parasitics
set ::clock_tree_built 1
read_sdc constraints/$flow(block)/$mode.sdc
if {$stage ne "6_final"} {
  {*}$parasitics
}

# Path classes: name, then patterns of startpoint and endpoint (- for any),
# and the checks that count. Every path end goes to the first class that takes it.
if {$flow(block) eq "dsk_adc"} {
  set classes {
    reset_recovery - - {recovery removal}
    clock_gating - {*_gate.u_cell/*} -
    crossings - - path_delay
    sram_read {*u_sram.u_macro/*} - -
    sram_inputs - {*u_sram.u_macro/*} -
    read_launch @reads - -
    bist_compare - {u_bist.mbist_fail*} -
    fir - {g_channel*u_fir.*} -
    link_inputs {link_data* link_valid} - -
    pin_inputs {step_arm load_* mbist_* scan_in*} - -
    pin_outputs - {out_* stamp_* mbist_fail* scan_out*} -
    other - - -
  }
} else {
  set classes {
    reset_recovery - - {recovery removal}
    clock_gating - {*_gate.u_cell/*} -
    crossings - - path_delay
    sram_read {u_capture*u_sram.u_macro/* u_coef_table*u_sram.u_macro/*} - -
    sram_inputs - {u_capture*u_sram.u_macro/* u_coef_table*u_sram.u_macro/*} -
    read_launch @reads - -
    bist_compare - {u_capture.bist_fail* u_coef_table.bist_fail*} -
    solver - {u_solver.*} -
    link_inputs {link*_data* link*_valid} - -
    east_outputs - {out_data* out_valid} -
    north_step - {step_fire} -
    partition_inputs - {u_adc*/*} -
    partition_outputs {u_adc*/*} - -
    other - - -
  }
}
if {$corner eq "slow"} {
  set delay max
} else {
  set delay min
}

# Read registers: every register that an SRAM's read data reaches, which
# the class @reads names by the register's output pin
set reads [dict create]
foreach macro [get_cells -hierarchical *u_sram.u_macro] {
  set data [get_pins -quiet [get_full_name $macro]/*DOUT*]
  foreach end [get_fanout -from $data -endpoints_only] {
    set register [get_full_name [get_cells -of_objects $end]]
    dict set reads $register/Q 1
    dict set reads $register/Q_N 1
  }
}

proc matches {name patterns} {
  global reads
  if {$patterns eq "-"} {
    return 1
  }
  if {$patterns eq "@reads"} {
    return [dict exists $reads $name]
  }
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc class_of {end} {
  global classes
  set start [get_full_name [$end startpoint]]
  set finish [get_full_name [$end endpoint]]
  set role [expr {[$end is_path_delay] ? "path_delay" : [$end check_role]}]
  if {[$end is_gated_clock]} {
    return clock_gating
  }
  foreach {class from to roles} $classes {
    if {[matches $start $from] && [matches $finish $to] && ($roles eq "-" || [lsearch -exact $roles $role] >= 0)} {
      return $class
    }
  }
}

# Pin position in um, from the database
proc pin_xy {pin} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if {[string first / [get_full_name $pin]] < 0} {
    set object [[ord::get_db_block] findBTerm [get_full_name $pin]]
    set box [[lindex [[lindex [$object getBPins] 0] getBoxes] 0] getBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  set object [sta::sta_to_db_pin $pin]
  lassign [$object getAvgXY] found x y
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Logic levels and wire of a path's data part: cells between its start and
# end, and the distance from each driver to the load on the path
proc path_shape {path_end} {
  set start [get_full_name [$path_end startpoint]]
  set pins [lreverse [[$path_end path] pins]]
  set data {}
  set started 0
  foreach pin $pins {
    if {[get_full_name $pin] eq $start} {
      set started 1
    }
    if {$started} {
      lappend data $pin
    }
  }
  set cells {}
  foreach pin [lrange $data 1 end-1] {
    set instance [get_full_name [get_cells -of_objects $pin]]
    if {[lsearch -exact $cells $instance] < 0} {
      lappend cells $instance
    }
  }
  set wire 0.0
  for {set at 0} {$at < [llength $data] - 1} {incr at} {
    set from [lindex $data $at]
    set to [lindex $data [expr {$at + 1}]]
    # A driver is a cell output or an input port, whose name has no slash
    set port [expr {[string first / [get_full_name $from]] < 0}]
    if {[get_property $from direction] ne "input" || $port} {
      lassign [pin_xy $from] x0 y0
      lassign [pin_xy $to] x1 y1
      set wire [expr {$wire + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
  }
  return [list [llength $cells] [format %.0f $wire]]
}

proc stage_report_path {name} {
  global flow
  file mkdir $flow(build)/reports
  return $flow(build)/reports/$name
}
set stem [stage_report_path class_${stage}_${mode}_$corner]

# Worst path end of each class
set worst [dict create]
set count [dict create]
foreach end [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint] {
  if {[$end is_unconstrained]} {
    continue
  }
  set class [class_of $end]
  dict incr count $class
  if {![dict exists $worst $class] || [$end slack] < [[dict get $worst $class] slack]} {
    dict set worst $class $end
  }
}

proc object_of {name} {
  if {[string first / $name] < 0} {
    return [get_ports $name]
  }
  return [get_pins $name]
}

set summary [open $stem.tsv w]
puts $summary "level\tmode\tcorner\tclass\tendpoints\tslack_ns\tlevels\twire_um\tstartpoint\tendpoint"
puts $summary [join [list $flow(block) $mode $corner all - [format %.3f [worst_slack -$delay]] \
  tns=[format %.3f [total_negative_slack -$delay]] - - -] \t]
set details [open $stem.rpt w]
close $details
foreach {class from to roles} $classes {
  if {![dict exists $worst $class]} {
    puts $summary [join [list $flow(block) $mode $corner $class 0 none - - - -] \t]
    continue
  }
  set end [dict get $worst $class]
  set start [get_full_name [$end startpoint]]
  set finish [get_full_name [$end endpoint]]
  lassign [path_shape $end] levels wire
  puts $summary [join [list $flow(block) $mode $corner $class [dict get $count $class] \
    [format %.3f [sta::time_sta_ui [$end slack]]] $levels $wire $start $finish] \t]
  set details [open $stem.rpt a]
  puts $details "\nClass $class"
  close $details
  report_checks -path_delay $delay -from [object_of $start] -to [object_of $finish] \
    -fields {slew capacitance fanout} -format full_clock_expanded >> $stem.rpt
}
close $summary
puts "class_report: wrote $stem.tsv"
