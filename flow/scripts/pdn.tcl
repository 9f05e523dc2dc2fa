# Power grid stage
# Metal1 rails go straight to TopMetal1 straps. Metal5 carries supply only
# over the SRAMs, where its straps cross the macros' upright Metal4 pins, so
# the rest of Metal5 stays free for signals. A partition's supply pins are its
# TopMetal1 straps. The top adds TopMetal2 straps, which are its own pins and
# land on the partitions' TopMetal1 pins.

source flow/lib/stage.tcl
stage_open 1_floorplan

# Supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins $block(supply_layer)
add_pdn_stripe -grid core -layer Metal1 -width $block(rail_width) -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $block(strap_width) \
  -pitch $block(strap_pitch) -offset $block(strap_offset)
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
if {$block(supply_layer) eq "TopMetal2"} {
  add_pdn_stripe -grid core -layer TopMetal2 -width $block(top_strap_width) \
    -pitch $block(top_strap_pitch) -offset $block(top_strap_offset)
  add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}
}

# Input strip
# The regular TopMetal1 straps miss the narrow strip west of the partitions,
# so one pair of its own feeds the rails of the link input buffers there.
if {[info exists block(strip_strap_width)]} {
  add_pdn_stripe -grid core -layer TopMetal1 -width $block(strip_strap_width) \
    -spacing $block(strip_strap_spacing) -pitch $block(input_strip) \
    -offset $block(strip_strap_offset) -number_of_straps 2 -starts_with POWER
}

# SRAM grids
foreach master $block(macros) {
  define_pdn_grid -name $master -macro -cells $master -voltage_domains CORE \
    -grid_over_boundary
  add_pdn_stripe -grid $master -layer Metal5 -width $block(macro_strap_width) \
    -pitch $block(macro_strap_pitch) -offset $block(macro_strap_offset)
  add_pdn_connect -grid $master -layers {Metal4 Metal5}
  add_pdn_connect -grid $master -layers {Metal5 TopMetal1}
}

# Partitions join the top's TopMetal2 straps through their own pins
foreach part $block(partitions) {
  define_pdn_grid -name $part -macro -cells $part -voltage_domains CORE \
    -grid_over_boundary
  add_pdn_connect -grid $part -layers {TopMetal1 TopMetal2}
}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file [stage_report pdn_$net.rpt]
}

stage_save 2_pdn
