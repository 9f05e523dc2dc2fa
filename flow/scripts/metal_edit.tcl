# Metal-only change, first stage: the connections of the level's change list
# (FLOW_CHANGE) on the routed base database, and the wire that serves only
# the pins left
source flow/lib/stage.tcl
stage_open_modes 0_start {stage_read_spef 0_start}
source flow/scripts/timing_reports.tcl
source flow/scripts/metal_eco.tcl

set block_db [ord::get_db_block]
set held_dont_touch [dont_touch_list]

source $::env(FLOW_CHANGE)

# Wire that served the pins left. A net that keeps its own driver loses every
# element that leads to no pin. A net that takes a new driver loses only
# what stands on the old driver's pin, so that its wire to the loads stays.
set removed {}
foreach lost $eco(lost_pins) {
  lassign $lost name inst_name pin
  set net [$block_db findNet $name]
  if {$name in $eco(new_drivers)} {
    set cut [wire_cut_at_pin $net $inst_name $pin]
  } else {
    set cut [wire_prune $net]
  }
  foreach element $cut {
    if {![element_on_layers $element $eco(edit_layers)]} {
      error "eco: removing $element of $name would change a frozen layer"
    }
    lappend removed [list $name $element]
  }
}
puts "eco: [llength $removed] wire elements removed from [llength $eco(lost)] nets"

dont_touch_restore $held_dont_touch

stage_save 1_edit
write_verilog $flow(build)/1_edit.v

# Lists for the route stage
set lists [open $flow(build)/1_edit_nets.tcl w]
foreach key {used lost gained new_nets new_pins lost_pins new_drivers} {
  puts $lists [list set eco($key) $eco($key)]
}
close $lists

set report [open [stage_report metal_connections.txt] w]
puts $report "spares used"
foreach name $eco(used) {
  puts $report "  $name [[[$block_db findInst $name] getMaster] getName]"
}
puts $report "pins connected"
foreach item $eco(new_pins) {
  lassign $item net inst_name pin
  puts $report "  $inst_name/$pin -> $net"
}
puts $report "pins cut"
foreach item $eco(lost_pins) {
  lassign $item net inst_name pin
  puts $report "  $inst_name/$pin from $net"
}
puts $report "edited nets [llength [lsort -unique [concat $eco(lost) $eco(gained)]]]"
foreach name [lsort -unique [concat $eco(lost) $eco(gained)]] {
  puts $report "  $name"
}
close $report

# Netlist for the equivalence check, without the scan outputs that the RTL
# ties low
foreach bterm [$block_db getBTerms] {
  if {[string match "$block(scan_out)\\\[*" [$bterm getName]]} {
    [$bterm getNet] setDoNotTouch 0
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $flow(build)/1_edit_equiv.v
