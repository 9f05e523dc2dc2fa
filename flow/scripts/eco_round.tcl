# One ECO round: repair on extracted parasitics, incremental global route,
# detailed route of what changed, fill

# Decaps and cells as routed
set db_block [ord::get_db_block]
set decaps {}
set routed_cells {}
foreach inst [$db_block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $kit(decap_cells)} {
    lappend decaps [list [$inst getName] $master {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  } elseif {[[$inst getMaster] getType] != "CORE_SPACER"} {
    dict set routed_cells [$inst getName] [list $master {*}[$inst getLocation] [$inst getOrient]]
  }
}

remove_fillers
stage_route_settings
global_route -start_incremental

repair_design -case_ports
repair_timing -setup -setup_margin $block(setup_margin)
repair_timing -hold -hold_margin $block(hold_margin)
detailed_placement
check_placement -verbose

# Decaps back in place
# A decap returns only with its own master, place and orientation, because
# the wires beside it were routed to its Metal1. One that a new, resized or
# moved cell overlaps is dropped, and its sites take plain fill after the
# route, so that no decap lands under wires that stand already.
set taken {}
foreach inst [$db_block getInsts] {
  set name [$inst getName]
  set place [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $routed_cells $name] && [dict get $routed_cells $name] eq $place} {
    continue
  }
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set kept 0
set dropped 0
foreach decap $decaps {
  lassign $decap name master x y orient status
  set master [[ord::get_db] findMaster $master]
  set x_end [expr {$x + [$master getWidth]}]
  set clear 1
  if {[dict exists $taken $y]} {
    foreach span [dict get $taken $y] {
      if {[lindex $span 0] < $x_end && [lindex $span 1] > $x} {
        set clear 0
        break
      }
    }
  }
  if {!$clear} {
    incr dropped
    continue
  }
  set inst [odb::dbInst_create $db_block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  incr kept
}
global_connect
check_placement -verbose
puts "eco: $kept decaps kept in place, $dropped dropped for new or changed cells"

global_route -end_incremental
detailed_route -output_drc [stage_report eco_drc.rpt] -verbose 1

filler_placement $kit(fill_cells)
global_connect
decap_report final
