# Placement stage: global placement, scan stitching, spare and revision cells, repair, legalization

source flow/lib/stage.tcl
stage_open 2_pdn
set_dont_use $kit(dont_use)

# Global placement
if {[info exists block(branch_buffer)]} {
  source flow/scripts/macro_branches.tcl
}
source flow/scripts/port_registers.tcl
global_placement -timing_driven -density $block(density)
foreach register $port_registers {
  $register setPlacementStatus PLACED
}

source flow/scripts/scan_stitch.tcl
source flow/scripts/spare_cells.tcl
source flow/scripts/revision_place.tcl
global_connect

# Repair and legalization
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

# Placed timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} \
  > [stage_report place_max.rpt]
report_checks -path_delay min -group_path_count 5 > [stage_report place_min.rpt]
report_worst_slack -max > [stage_report place_slack.rpt]
report_worst_slack -min >> [stage_report place_slack.rpt]
report_tns >> [stage_report place_slack.rpt]
report_design_area > [stage_report place_area.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > [stage_report place_limits.rpt]

source flow/scripts/checks.tcl

stage_save 3_place
write_verilog $flow(build)/3_place.v

# Netlist for the equivalence check, without the scan outputs that the RTL
# ties low
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match "$block(scan_out)\\\[*" [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $flow(build)/3_place_equiv.v
