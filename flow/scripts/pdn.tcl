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
set strap_count {}
if {[info exists block(supply_trunk_width)]} {
  # The regular straps stop short of the supply trunks over the macro column
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [[ord::get_db_block] getCoreArea]
  set column_x [[ord::get_db_block] getDieArea]
  set column_x [$column_x xMax]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $block(macros)} {
      set column_x [expr {min($column_x, [[$inst getBBox] xMin])}]
    }
  }
  set trunk_x [expr {double($column_x) / $dbu - $block(supply_trunk_overhang)}]
  set last_width $block(strap_width)
  if {[info exists block(corridor_strap_width)]} {
    set last_width $block(corridor_strap_width)
  }
  set room [expr {$trunk_x - $block(supply_trunk_spacing) - double([$core xMin]) / $dbu \
    - $block(strap_offset) - $block(strap_pitch) / 2 - $last_width}]
  set strap_count [list -number_of_straps [expr {int(floor($room / $block(strap_pitch))) + 1}]]
}
if {[info exists block(corridor_strap_width)]} {
  # Corridor straps
  # Only the straps east of the partitions' halo are wider. Those over the
  # channels keep the regular width, which leaves room beside the input
  # strip's own pair. A pair joins the corridor once its ground strap at the
  # corridor width clears the halo.
  set column_edge 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $block(partitions)} {
      set column_edge [expr {max($column_edge, [[$inst getBBox] xMax])}]
    }
  }
  set column_edge [expr {double($column_edge) / $dbu + $block(halo_x)}]
  set column_pairs [expr {int(ceil(($column_edge - double([$core xMin]) / $dbu - $block(strap_offset) \
    + $block(corridor_strap_width) / 2) / $block(strap_pitch)))}]
  add_pdn_stripe -grid core -layer TopMetal1 -width $block(strap_width) \
    -pitch $block(strap_pitch) -offset $block(strap_offset) -number_of_straps $column_pairs
  add_pdn_stripe -grid core -layer TopMetal1 -width $block(corridor_strap_width) \
    -pitch $block(strap_pitch) -number_of_straps [expr {[lindex $strap_count 1] - $column_pairs}] \
    -offset [expr {$block(strap_offset) + $column_pairs * $block(strap_pitch)}]
} else {
  add_pdn_stripe -grid core -layer TopMetal1 -width $block(strap_width) \
    -pitch $block(strap_pitch) -offset $block(strap_offset) {*}$strap_count
}
set rail_vias {}
if {[info exists block(rail_via_columns)]} {
  set rail_vias [list -max_columns $block(rail_via_columns)]
}
add_pdn_connect -grid core -layers {Metal1 TopMetal1} {*}$rail_vias
if {$block(supply_layer) eq "TopMetal2"} {
  add_pdn_stripe -grid core -layer TopMetal2 -width $block(top_strap_width) \
    -pitch $block(top_strap_pitch) -offset $block(top_strap_offset)
  add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}
}

# Supply trunks over the macro column
# The whole column's current runs north-south to the taps at both ends in
# these TopMetal1 trunks, which alternate from ground on the west side, where
# the turned macros have their ground pins. No rows lie under them, so they
# join the TopMetal2 straps and the macros' Metal4 pins only.
if {[info exists block(supply_trunk_width)]} {
  add_pdn_stripe -grid core -layer TopMetal1 -width $block(supply_trunk_width) \
    -spacing $block(supply_trunk_spacing) -starts_with GROUND \
    -offset [expr {$trunk_x + $block(supply_trunk_width) / 2 - double([$core xMin]) / $dbu}] \
    -pitch [expr {2 * ($block(supply_trunk_width) + $block(supply_trunk_spacing))}] \
    -number_of_straps $block(supply_trunk_pairs)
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
# Upright macros get Metal5 straps across their Metal4 pins. Turned macros
# have those pins lying east-west under the TopMetal1 trunks, which reach
# them through via stacks, so Metal5 over them keeps only the stacks' pads.
# The IR solver joins all shapes of a macro's supply pin at one node, so a
# turned macro stands beside the trunks like a north-south bar. Through
# stacks as wide as a trunk the column's current crossed the pins into that
# bar and back out near the taps, so each stack is held to a few cut columns.
foreach master $block(macros) {
  define_pdn_grid -name $master -macro -cells $master -voltage_domains CORE \
    -grid_over_boundary
  if {[info exists block(macro_orientation)] && $block(macro_orientation) in {R90 R270}} {
    set macro_vias {}
    if {[info exists block(macro_via_columns)]} {
      set macro_vias [list -max_columns $block(macro_via_columns)]
    }
    add_pdn_connect -grid $master -layers {Metal4 TopMetal1} {*}$macro_vias
  } else {
    add_pdn_stripe -grid $master -layer Metal5 -width $block(macro_strap_width) \
      -pitch $block(macro_strap_pitch) -offset $block(macro_strap_offset)
    add_pdn_connect -grid $master -layers {Metal4 Metal5}
    add_pdn_connect -grid $master -layers {Metal5 TopMetal1}
  }
}

# Partitions join the top's TopMetal2 straps through their own pins
foreach part $block(partitions) {
  define_pdn_grid -name $part -macro -cells $part -voltage_domains CORE \
    -grid_over_boundary
  add_pdn_connect -grid $part -layers {TopMetal1 TopMetal2}
}

pdngen

# Capture macro stacks near the middle only
# The IR solver joins all shapes of a macro supply pin in one node, so stacks
# along the whole 596 um of a capture macro let the column's current run
# through its pins past the trunks. Every stack of a capture macro more than
# half the span from its middle is taken out again, with its Metal5 pad.
if {[info exists block(capture_supply_span)]} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set reach [expr {round($block(capture_supply_span) * $dbu / 2)}]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $block(capture_macro)} {
      continue
    }
    set outline [$inst getBBox]
    set middle [expr {([$outline yMin] + [$outline yMax]) / 2}]
    foreach net {VDD VSS} {
      foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia]} {
            set via [$box getBlockVia]
            if {$via eq "NULL"} {
              set via [$box getTechVia]
            }
            set layer [[$via getBottomLayer] getName]
          } else {
            set layer [[$box getTechLayer] getName]
          }
          if {$layer ni {Metal4 Metal5}} {
            continue
          }
          set x [expr {([$box xMin] + [$box xMax]) / 2}]
          set y [expr {([$box yMin] + [$box yMax]) / 2}]
          if {$x > [$outline xMin] && $x < [$outline xMax] && $y > [$outline yMin] \
            && $y < [$outline yMax] && abs($y - $middle) > $reach} {
            odb::dbSBox_destroy $box
          }
        }
      }
    }
  }
}

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file [stage_report pdn_$net.rpt]
}

stage_save 2_pdn
