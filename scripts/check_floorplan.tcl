# Holds a placed level and its flow settings to the floorplan and scan
# targets of the specification. Exits 1 on any miss or unreadable input.
#
# Run in OpenROAD with CHECK_SETTINGS (the level's setup.tcl) and CHECK_PLACED
# (DEF after placement) set, and for a partition CHECK_FLOORPLAN (DEF after
# the floorplan) too. CHECK_CASE names a Tcl file that breaks the placed
# design for a bad-input case. On a layout after a metal-only change,
# CHECK_USED_SPARES names the change's list of spares taken into the logic
# (the edit stage's Tcl lists, eco(used)), and FLOW_PARTITION_BUILD the
# folder of the partition views that the top reads.

set target(utilization) 0.53
set target(utilization_tolerance) 0.01
set target(aspect) 1.5
set target(aspect_tolerance) 0.01
set target(chain_length) 1000
set target(top_layer) Metal5
set target(partitions) 4
set target(pair) 2
set target(channel) 40.0
set target(corridor) 190.0
set target(strip) 370.0

# Spare cells
# A cluster in the input strip lacks the two cells wider than the strip's
# nine-site rows.
set target(spare_reach) 150.0
set target(spare_clusters,dsk_adc) 23
set target(spare_clusters,angara_dsk) 43
set target(spare_content) {
  sg13g2_inv_2 2 sg13g2_nand2_2 2 sg13g2_nor2_2 2 sg13g2_and2_2 1 sg13g2_or2_2 1
  sg13g2_xor2_1 1 sg13g2_mux2_2 1 sg13g2_a21oi_2 1 sg13g2_o21ai_1 1 sg13g2_buf_4 1
  sg13g2_sdfrbp_2 1 sg13g2_tielo 4
}
set target(spare_strip_leaves_out) {sg13g2_mux2_2 sg13g2_sdfrbp_2}
set target(spare_flop) sg13g2_sdfrbp_2
set target(spare_tie) sg13g2_tielo
set target(spare_tie_fanout) 8
set target(spare_clock) core_clk

# Revision cells: sets of four tie pairs, one set in a partition and two at
# the top (the ID register and the TAP's IDCODE)
set target(revision_sets,dsk_adc) 1
set target(revision_sets,angara_dsk) 2
set target(revision_bits) 4
set target(revision_distance) 10.0

set misses {}
proc miss {text} {
  global misses
  lappend misses $text
  puts "MISS $text"
}
proc pass {text} {
  puts "ok   $text"
}
proc note {text} {
  puts "info $text"
}

if {[catch {
  source $::env(CHECK_SETTINGS)
  source flow/lib/kit.tcl
  source flow/lib/scan.tcl
  read_lef $kit(tech_lef)
  read_lef $kit(cell_lef)
  foreach master $block(macros) {
    read_lef [kit_macro_lef $master]
  }
  foreach part $block(partitions) {
    if {[info exists ::env(FLOW_PARTITION_BUILD)] && $::env(FLOW_PARTITION_BUILD) ne ""} {
      read_lef $::env(FLOW_PARTITION_BUILD)/$part.lef
    } else {
      read_lef build/$part/$part.lef
    }
  }
} message]} {
  puts "MISS unreadable settings or views: $message"
  exit 1
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# Spares that a metal-only change took into the logic
# The list file is Tcl from the edit stage, so it is read in a safe
# interpreter and only eco(used) is taken from it.
set used_spares [dict create]
if {[info exists ::env(CHECK_USED_SPARES)] && $::env(CHECK_USED_SPARES) ne ""} {
  if {[catch {
    set handle [open $::env(CHECK_USED_SPARES)]
    set text [read $handle]
    close $handle
    set reader [interp create -safe]
    $reader eval $text
    foreach name [$reader eval {set eco(used)}] {
      dict set used_spares $name 1
    }
    interp delete $reader
  } message]} {
    puts "MISS unreadable list of used spares $::env(CHECK_USED_SPARES): $message"
    exit 1
  }
  note "[dict size $used_spares] used spares in $::env(CHECK_USED_SPARES)"
}

set is_top [expr {[llength $block(partitions)] > 0}]

# Settings
if {!$is_top && abs($block(utilization) - $target(utilization)) > 1e-6} {
  miss "setting utilization $block(utilization), target $target(utilization)"
}
if {!$is_top && abs($block(aspect) - $target(aspect)) > 1e-6} {
  miss "setting aspect $block(aspect), target $target(aspect)"
}
if {$block(scan_max_length) > $target(chain_length)} {
  miss "setting chain length $block(scan_max_length) above $target(chain_length)"
}
if {$block(halo_x) <= 0 || $block(halo_y) <= 0} {
  miss "setting macro keep-out $block(halo_x) x $block(halo_y) um"
}
set layers [split $block(signal_layers) -]
set pin_layers $block(pin_layer)
if {$is_top} {
  lappend pin_layers $block(lane_pin_layer)
}
foreach layer [concat $layers $pin_layers] {
  if {![regexp {^Metal([1-5])$} $layer]} {
    miss "setting routes signals on $layer, above $target(top_layer)"
  }
}

# Start of the floorplan, for a partition
if {!$is_top} {
  if {[catch {read_def $::env(CHECK_FLOORPLAN)} message]} {
    puts "MISS unreadable floorplan DEF: $message"
    exit 1
  }
  set block_db [ord::get_db_block]
  set core [$block_db getCoreArea]
  set core_width [um [$core dx]]
  set core_height [um [$core dy]]
  set area 0.0
  foreach inst [$block_db getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set utilization [expr {$area / ($core_width * $core_height)}]
  set aspect [expr {$core_width / $core_height}]
  if {abs($utilization - $target(utilization)) > $target(utilization_tolerance)} {
    miss [format "start utilization %.3f, target %.2f" $utilization $target(utilization)]
  } else {
    pass [format "start utilization %.3f" $utilization]
  }
  if {abs($aspect - $target(aspect)) > $target(aspect_tolerance)} {
    miss [format "core %.1f x %.1f um, aspect %.3f, target %.2f" \
      $core_width $core_height $aspect $target(aspect)]
  } else {
    pass [format "core %.1f x %.1f um, aspect %.3f" $core_width $core_height $aspect]
  }
  odb::dbChip_destroy [[ord::get_db] getChip]
}

# Placed design
if {[catch {read_def $::env(CHECK_PLACED)} message]} {
  puts "MISS unreadable placed DEF: $message"
  exit 1
}
set block_db [ord::get_db_block]

# A bad-input case edits the placed design here
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  if {[catch {source $::env(CHECK_CASE)} message]} {
    puts "MISS case $::env(CHECK_CASE) does not apply: $message"
    exit 1
  }
  note "case $::env(CHECK_CASE) applied"
}
set die [$block_db getDieArea]
set core [$block_db getCoreArea]
set core_middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set core_middle_y [expr {([$core yMin] + [$core yMax]) / 2}]

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set macros {}
set cells {}
foreach inst [$block_db getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

if {!$is_top} {
  # Delay-line macros: north R0 flush with the core's top, south MX flush
  # with its bottom, both in the western half
  set lines {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $block(delay_line)} {
      lappend lines $inst
    }
  }
  if {[llength $lines] != 2} {
    miss "[llength $lines] delay-line macros, expected 2"
  }
  foreach inst $lines {
    set box [$inst getBBox]
    set name [$inst getName]
    set orient [$inst getOrient]
    if {[$box yMin] > $core_middle_y} {
      set want R0
      set flush [expr {[$box yMax] == [$core yMax]}]
      set side north
    } else {
      set want MX
      set flush [expr {[$box yMin] == [$core yMin]}]
      set side south
    }
    if {$orient ne $want} {
      miss "$side macro $name in $orient, expected $want with pins facing the core"
    } else {
      pass "$side macro $name in $orient"
    }
    if {!$flush} {
      miss "$side macro $name is not against the $side edge of the core"
    }
    if {[$box xMax] > $core_middle_x} {
      miss "$side macro $name is not in the western half"
    }
  }
  set pin_edges {}
  foreach pattern $block(west_pins) {
    lappend pin_edges $pattern west
  }
} else {
  # Partitions and the two macro pairs
  set parts {}
  set srams {}
  set coefficient {}
  set capture {}
  foreach inst $macros {
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    if {$master in $block(partitions)} {
      lappend parts [list [$inst getName] $inst]
      continue
    }
    lappend srams $inst
    if {$master eq $block(coefficient_macro)} {
      lappend coefficient [list [$box yMax] $inst]
    } elseif {$master eq $block(capture_macro)} {
      lappend capture [list [$box yMin] $inst]
    }
  }
  set parts [lsort -index 0 $parts]
  # The corridor, the gap and the lanes are all measured from these, so the
  # check stops here when any is missing.
  if {[llength $parts] != $target(partitions) || [llength $coefficient] != $target(pair)
      || [llength $capture] != $target(pair)} {
    miss "[llength $parts] partitions, [llength $coefficient] coefficient and\
      [llength $capture] capture macros, expected $target(partitions), $target(pair) and $target(pair)"
    puts "floorplan check: [llength $misses] misses"
    exit 1
  }

  # Partition column against the west edge, u_adc0 at the north end
  set previous ""
  foreach entry $parts {
    set inst [lindex $entry 1]
    set box [$inst getBBox]
    # Only the input buffer strip may stand between the column and the edge
    if {[$box xMin] != [$core xMin] + round($block(input_strip) * $dbu)} {
      miss "[$inst getName] is not against the west edge of the core, behind the input strip"
    }
    if {$previous ne ""} {
      set channel [um [expr {[[$previous getBBox] yMin] - [$box yMax]}]]
      if {$channel < 0 || $channel > $target(channel)} {
        miss [format "channel of %.2f um above %s, limit %.0f" $channel [$inst getName] $target(channel)]
      } else {
        pass [format "channel of %.2f um above %s" $channel [$inst getName]]
      }
    }
    set previous $inst
  }
  set column_east [[[lindex $parts 0 1] getBBox] xMax]

  # Macro orientation and the side the signal pins face
  # The side comes from the placed pin shapes, each pin taken to the nearest
  # edge of the macro, so a wrong transform shows even under the right name.
  foreach inst $srams {
    set name [$inst getName]
    set orient [$inst getOrient]
    if {$orient ne $block(macro_orientation)} {
      miss "macro $name in $orient, expected $block(macro_orientation)"
    }
    set box [$inst getBBox]
    set faces [dict create]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [$iterm getBBox]
      set nearest ""
      foreach {side distance} [list \
        west [expr {[$pin xMin] - [$box xMin]}] east [expr {[$box xMax] - [$pin xMax]}] \
        south [expr {[$pin yMin] - [$box yMin]}] north [expr {[$box yMax] - [$pin yMax]}]] {
        if {$nearest eq "" || $distance < $least} {
          set nearest $side
          set least $distance
        }
      }
      dict incr faces $nearest
    }
    set sides [lsort -stride 2 -index 1 -integer -decreasing $faces]
    if {[dict size $faces] == 0} {
      miss "macro $name shows no signal pins"
    } elseif {[dict keys $sides] ne [list $block(pin_edge_facing)]} {
      miss "macro $name signal pins face [join [dict keys $sides] {, }], expected $block(pin_edge_facing)"
    } else {
      pass "macro $name in $orient, [dict get $faces $block(pin_edge_facing)] signal pins face\
        $block(pin_edge_facing)"
    }
  }

  # Macro column
  # Coefficient pair stacked down from the north edge of the core, capture
  # pair up from the south edge, the gap between the pairs
  lassign [lmap entry [lsort -integer -decreasing -index 0 $coefficient] {lindex $entry 1}] \
    coefficient_upper coefficient_lower
  lassign [lmap entry [lsort -integer -index 0 $capture] {lindex $entry 1}] capture_lower capture_upper
  set spacing [expr {round($block(macro_gap) * $dbu)}]
  set stacked 1
  if {[[$coefficient_upper getBBox] yMax] != [$core yMax]} {
    miss "coefficient macro [$coefficient_upper getName] is not against the north edge of the core"
    set stacked 0
  }
  if {[[$coefficient_lower getBBox] yMax] != [[$coefficient_upper getBBox] yMin] - $spacing} {
    miss "coefficient macro [$coefficient_lower getName] is not $block(macro_gap) um below its pair"
    set stacked 0
  }
  if {[[$capture_lower getBBox] yMin] != [$core yMin]} {
    miss "capture macro [$capture_lower getName] is not against the south edge of the core"
    set stacked 0
  }
  if {[[$capture_upper getBBox] yMin] != [[$capture_lower getBBox] yMax] + $spacing} {
    miss "capture macro [$capture_upper getName] is not $block(macro_gap) um above its pair"
    set stacked 0
  }
  set column_west [[$coefficient_upper getBBox] xMin]
  set column_ux $column_west
  foreach inst $srams {
    set box [$inst getBBox]
    if {[$box xMin] != $column_west} {
      miss [format "macro %s at x %.2f um, out of the column at %.2f" [$inst getName] \
        [um [$box xMin]] [um $column_west]]
      set stacked 0
    }
    set column_ux [expr {max($column_ux, [$box xMax])}]
  }
  set margin [um [expr {[$core xMax] - $column_ux}]]
  if {$margin < $block(east_margin) - 1e-6} {
    miss [format "macro column %.2f um from the east edge of the core, margin %.0f" $margin $block(east_margin)]
    set stacked 0
  }
  if {$stacked} {
    pass [format "coefficient pair from the north edge, capture pair from the south edge,\
      one column at x %.2f um, %.2f um from the east edge" [um $column_west] $margin]
  }
  set gap_low [[$capture_upper getBBox] yMax]
  set gap_high [[$coefficient_lower getBBox] yMin]
  if {$gap_high <= $gap_low} {
    miss "no gap between the coefficient and capture pairs"
  } else {
    pass [format "gap between the pairs from %.2f to %.2f um" [um $gap_low] [um $gap_high]]
  }

  # Corridor and strip widths
  set corridor [um [expr {$column_west - $column_east}]]
  set corridor_ok 1
  if {$corridor < $target(corridor)} {
    miss [format "corridor %.2f um, below the %.0f um minimum" $corridor $target(corridor)]
    set corridor_ok 0
  }
  if {abs($corridor - $block(corridor)) > 1e-3} {
    miss [format "corridor %.2f um, settings ask for %.2f" $corridor $block(corridor)]
    set corridor_ok 0
  }
  if {$corridor_ok} {
    pass [format "corridor %.2f um, %.2f um between the keep-outs" $corridor \
      [expr {$corridor - 2 * $block(halo_x)}]]
  }
  set strip [um [expr {[$core xMax] - $column_east}]]
  set die_width [um [$die dx]]
  set die_height [um [$die dy]]
  set die_text [format "die %.2f x %.2f um, %.3f mm2" $die_width $die_height \
    [expr {$die_width * $die_height / 1e6}]]
  if {$strip > $target(strip)} {
    miss [format "strip %.2f um wide, limit %.0f, %s" $strip $target(strip) $die_text]
  } else {
    pass [format "strip %.2f um wide, %s" $strip $die_text]
  }
  set corridor_lx [expr {$column_east + round($block(halo_x) * $dbu)}]
  set corridor_ux [expr {$column_west - round($block(halo_x) * $dbu)}]
  set pin_edges $block(pin_edges)
}

# Keep-outs around the macros
set halo_x [expr {int($block(halo_x) * $dbu)}]
set halo_y [expr {int($block(halo_y) * $dbu)}]
set intruders 0
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo_x}]
  set x1 [expr {[$box xMax] + $halo_x}]
  set y0 [expr {[$box yMin] - $halo_y}]
  set y1 [expr {[$box yMax] + $halo_y}]
  foreach cell $cells {
    set cbox [$cell getBBox]
    if {[$cbox xMin] < $x1 && [$cbox xMax] > $x0 && [$cbox yMin] < $y1 && [$cbox yMax] > $y0} {
      incr intruders
    }
  }
}
if {$intruders} {
  miss "$intruders cells inside the macro keep-outs"
} else {
  pass "macro keep-outs of $block(halo_x) x $block(halo_y) um are clear"
}

# Pin edges and layers
# The first pattern that fits a pin gives its edge, and the east edge takes
# the rest.
proc pin_edge {name} {
  global pin_edges
  foreach {pattern side} $pin_edges {
    if {[string match $pattern $name]} {
      return $side
    }
  }
  return east
}

set wrong_side 0
set wrong_layer 0
foreach bterm [$block_db getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set edge [pin_edge $name]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {![regexp {^Metal[1-5]$} $layer]} {
        incr wrong_layer
        puts "  pin $name on $layer"
      }
      switch $edge {
        west {set placed [expr {[$box xMin] == [$die xMin]}]}
        east {set placed [expr {[$box xMax] == [$die xMax]}]}
        north {set placed [expr {[$box yMax] == [$die yMax]}]}
        south {set placed [expr {[$box yMin] == [$die yMin]}]}
      }
      if {!$placed} {
        incr wrong_side
        puts "  pin $name is not on the $edge edge"
      }
    }
  }
}
if {$wrong_side} {
  miss "$wrong_side pins off their edge"
} else {
  pass "every pin on its edge"
}
if {$wrong_layer} {
  miss "$wrong_layer pins above $target(top_layer)"
} else {
  pass "pins on Metal1 to $target(top_layer)"
}

if {$is_top} {
  # Lane ports
  # Lane N is out_data[24N+23:24N] of u_adcN, as wide as the partition's own
  # out_data bus.
  set lane_bits 0
  foreach mterm [[[lindex $parts 0 1] getMaster] getMTerms] {
    if {[regexp {^out_data\[[0-9]+\]$} [$mterm getName]]} {
      incr lane_bits
    }
  }
  set lanes 0
  set stray_lanes 0
  foreach bterm [$block_db getBTerms] {
    if {![regexp {^out_data\[([0-9]+)\]$} [$bterm getName] -> bit]} {
      continue
    }
    incr lanes
    set name [$bterm getName]
    set part [expr {$lane_bits ? $bit / $lane_bits : -1}]
    if {$part < 0 || $part >= [llength $parts]} {
      incr stray_lanes
      puts "  pin $name belongs to no partition"
      continue
    }
    lassign [lindex $parts $part] part_name part_inst
    set part_box [$part_inst getBBox]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$layer ne $block(lane_pin_layer)} {
          incr stray_lanes
          puts "  pin $name on $layer"
        }
        if {$y < [$part_box yMin] || $y > [$part_box yMax]} {
          incr stray_lanes
          puts [format "  pin %s at y %.2f um, outside %s" $name [um $y] $part_name]
        }
      }
    }
  }
  if {$lanes != [llength $parts] * $lane_bits || $lane_bits == 0} {
    miss "$lanes lane ports, expected [llength $parts] lanes of $lane_bits"
  }
  if {$stray_lanes} {
    miss "$stray_lanes lane port shapes off their layer or their partition"
  } elseif {$lanes} {
    pass "$lanes lane ports on $block(lane_pin_layer), each beside its own partition"
  }

  # Clock, reset and valid in the gap
  set gap_ok 1
  foreach name $block(gap_pins) {
    set bterm [$block_db findBTerm $name]
    if {$bterm eq "NULL"} {
      miss "no gap pin $name"
      set gap_ok 0
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box yMin] < $gap_low || [$box yMax] > $gap_high} {
          miss [format "gap pin %s at y %.2f um, outside the gap" $name [um [$box yMin]]]
          set gap_ok 0
        }
      }
    }
  }
  if {$gap_ok} {
    pass "[join $block(gap_pins) {, }] within the gap"
  }

  # North and south pins within the corridor
  set corridor_pins 0
  set outside 0
  foreach bterm [$block_db getBTerms] {
    set name [$bterm getName]
    if {[pin_edge $name] ni {north south}} {
      continue
    }
    incr corridor_pins
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box xMin] < $corridor_lx || [$box xMax] > $corridor_ux} {
          incr outside
          puts [format "  pin %s at x %.2f um, outside the corridor" $name [um [$box xMin]]]
        }
      }
    }
  }
  set corridor_text [format "%.2f to %.2f um" [um $corridor_lx] [um $corridor_ux]]
  if {$corridor_pins == 0} {
    miss "no north or south pins"
  } elseif {$outside} {
    miss "$outside north and south pin shapes outside the corridor, $corridor_text"
  } else {
    pass "$corridor_pins north and south pins within the corridor, $corridor_text"
  }

  # No cells east of the corridor outside the gap
  set east_cells 0
  foreach cell $cells {
    set box [$cell getBBox]
    if {[$box xMax] > $column_west && ([$box yMin] < $gap_low || [$box yMax] > $gap_high)} {
      incr east_cells
      if {$east_cells <= 10} {
        puts [format "  cell %s at %.2f %.2f um" [$cell getName] [um [$box xMin]] [um [$box yMin]]]
      }
    }
  }
  if {$east_cells} {
    miss "$east_cells cells east of the corridor outside the gap"
  } else {
    pass "no cells east of the corridor outside the gap"
  }

  # Signal nets across the corridor at the capture pair
  # A net counts when its pins lie on both sides of the cut.
  set cut_top [[$capture_upper getBBox] yMax]
  set cut_middle [expr {([[$capture_lower getBBox] yMin] + $cut_top) / 2}]
  set across_top 0
  set across_middle 0
  foreach net [$block_db getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set heights {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend heights [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend heights [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $heights] < 2} {
      continue
    }
    set low [tcl::mathfunc::min {*}$heights]
    set high [tcl::mathfunc::max {*}$heights]
    if {$low < $cut_top && $high > $cut_top} {
      incr across_top
    }
    if {$low < $cut_middle && $high > $cut_middle} {
      incr across_middle
    }
  }
  note [format "%d signal nets cross the corridor at y %.2f um, top of the capture pair" \
    $across_top [um $cut_top]]
  note [format "%d signal nets cross the corridor at y %.2f um, middle of the capture pair" \
    $across_middle [um $cut_middle]]
}

# Scan chains, traced from each scan input to its scan output
# Repair may have put buffers, delay cells or inverter pairs into the chain,
# so the walk passes through them.
proc scan_next {net} {
  global block
  set front [list $net]
  set seen [dict create]
  while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set pin [[$iterm getMTerm] getName]
      set cell [$iterm getInst]
      set master [[$cell getMaster] getName]
      if {$pin eq "SCD" || ($pin eq "D" && $master eq $block(lockup_latch))} {
        return [list $cell ""]
      }
      if {$pin ne "A"} {
        continue
      }
      switch -glob $master {
        sg13g2_buf_* -
        sg13g2_dlygate* {
          lappend front [[$cell findITerm X] getNet]
        }
        sg13g2_inv_* {
          lappend front [[$cell findITerm Y] getNet]
        }
      }
    }
    foreach port [$net getBTerms] {
      if {[string match "$block(scan_out)*" [$port getName]]} {
        return [list "" [$port getName]]
      }
    }
  }
  return {"" ""}
}

set in_chain [dict create]
set chains 0
foreach bterm [$block_db getBTerms] {
  if {![regexp "^$block(scan_in)\\\[(\[0-9\]+)\\\]\$" [$bterm getName] -> index]} {
    continue
  }
  if {$index < $block(scan_first_port) || $index >= $block(scan_first_port) + $block(scan_chains)} {
    continue
  }
  incr chains
  set net [$bterm getNet]
  set length 0
  set last ""
  set end ""
  while {$net ne "NULL" && $length <= 2 * $target(chain_length)} {
    lassign [scan_next $net] next end
    if {$next eq ""} {
      break
    }
    if {[scan_is_flop [[$next getMaster] getName]]} {
      incr length
      dict incr in_chain [$next getName]
      set last $next
    }
    set net [[$next findITerm Q] getNet]
  }
  if {$end ne "$block(scan_out)\[$index\]"} {
    miss "chain $index does not end on $block(scan_out)\[$index\]"
  }
  if {$length > $target(chain_length)} {
    miss "chain $index holds $length flops, more than $target(chain_length)"
  } else {
    pass "chain $index holds $length flops"
  }
  if {$last ne ""} {
    foreach pattern $block(sync_first_stage) {
      if {[string match $pattern [$last getName]]} {
        miss "chain $index ends on the synchronizer stage [$last getName]"
      }
    }
  }
}
if {$chains != $block(scan_chains)} {
  miss "$chains chains, settings ask for $block(scan_chains)"
}
set flops 0
set outside 0
foreach inst $cells {
  if {[scan_is_flop [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    incr flops
    if {![dict exists $in_chain [$inst getName]]} {
      incr outside
    }
  }
}
if {$outside || [dict size $in_chain] != $flops} {
  miss "$outside of $flops scan flops outside every chain"
} else {
  pass "all $flops scan flops in $chains chains"
}
set plain 0
foreach inst $cells {
  if {[scan_twin_of [[$inst getMaster] getName]] ne ""} {
    incr plain
  }
}
if {$plain} {
  miss "$plain flops without scan"
}

# Spare clusters
# Spares are named spare_<cluster>_<function>_<index>. The cluster's outline
# is the box around its cells, and reach is measured from each logic cell's
# centre to the nearest outline.
set spare_clusters [dict create]
set spare_misnamed 0
foreach inst $cells {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  if {![regexp {^spare_(c[0-9]+)_([a-z0-9]+)_[0-9]+$} $name -> cluster function]} {
    incr spare_misnamed
    puts "  spare $name is not named spare_<cluster>_<function>_<index>"
    continue
  }
  dict lappend spare_clusters $cluster $inst
}
if {$spare_misnamed} {
  miss "$spare_misnamed spare cells misnamed"
}
set used_missing 0
foreach name [dict keys $used_spares] {
  set inst [$block_db findInst $name]
  if {$inst eq "NULL" || ![regexp {^spare_c[0-9]+_[a-z0-9]+_[0-9]+$} $name]} {
    incr used_missing
    puts "  used spare $name is not a spare cell of the layout"
  }
}
if {$used_missing} {
  miss "$used_missing used spares not found among the spare cells"
}
set spare_count [dict size $spare_clusters]
set level_name [$block_db getName]
if {![info exists target(spare_clusters,$level_name)]} {
  miss "no spare cluster target for $level_name"
} elseif {$spare_count != $target(spare_clusters,$level_name)} {
  miss "$spare_count spare clusters, expected $target(spare_clusters,$level_name)"
} else {
  pass "$spare_count spare clusters"
}

proc cluster_box {insts} {
  set box [[lindex $insts 0] getBBox]
  set outline [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  foreach inst $insts {
    set box [$inst getBBox]
    lassign $outline x0 y0 x1 y1
    set outline [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }
  return $outline
}

# Content, placement status and the strip
# At the top a cluster west of the partition column stands in the input
# strip, and the strip holds one beside each partition.
set strip_east [expr {$is_top ? [[[lindex $parts 0 1] getBBox] xMin] : [$core xMin]}]
set outlines {}
set wrong_content 0
set loose 0
set strip_clusters {}
set spare_area 0.0
set spare_cells 0
foreach cluster [lsort [dict keys $spare_clusters]] {
  set insts [dict get $spare_clusters $cluster]
  set outline [cluster_box $insts]
  lappend outlines $outline
  set expected [dict create {*}$target(spare_content)]
  if {[lindex $outline 2] <= $strip_east} {
    lappend strip_clusters [list $cluster $outline]
    foreach master $target(spare_strip_leaves_out) {
      dict unset expected $master
    }
  }
  set found [dict create]
  foreach inst $insts {
    set master [$inst getMaster]
    dict incr found [$master getName]
    set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    incr spare_cells
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      incr loose
      if {$loose <= 5} {
        puts "  spare [$inst getName] is [$inst getPlacementStatus], not fixed"
      }
    }
  }
  set differences {}
  foreach master [lsort -unique [concat [dict keys $expected] [dict keys $found]]] {
    set want [expr {[dict exists $expected $master] ? [dict get $expected $master] : 0}]
    set have [expr {[dict exists $found $master] ? [dict get $found $master] : 0}]
    if {$want != $have} {
      lappend differences "$have $master for $want"
    }
  }
  if {[llength $differences]} {
    incr wrong_content
    puts "  spare cluster $cluster holds [join $differences {, }]"
  }
}
if {$wrong_content} {
  miss "$wrong_content spare clusters with the wrong content"
} elseif {$spare_count} {
  pass "every spare cluster holds its cells, [llength $strip_clusters] in the input strip without\
    [join $target(spare_strip_leaves_out) { and }]"
}
if {$loose} {
  miss "$loose spare cells not fixed"
} elseif {$spare_count} {
  pass "every spare cell fixed"
}
note [format "%d spare cells, %.0f um2 in %d clusters" $spare_cells $spare_area $spare_count]
if {$is_top} {
  foreach entry $parts {
    lassign $entry part_name part_inst
    set part_box [$part_inst getBBox]
    set beside 0
    foreach strip $strip_clusters {
      lassign [lindex $strip 1] x0 y0 x1 y1
      if {$y0 >= [$part_box yMin] && $y1 <= [$part_box yMax]} {
        incr beside
      }
    }
    if {$beside != 1} {
      miss "$beside spare clusters in the input strip beside $part_name, expected 1"
    }
  }
}

# Reach from every logic cell, fill, decap and diodes apart
set logic_area 0.0
set worst -1
set worst_cell ""
foreach inst $cells {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [string match spare_* [$inst getName]]} {
    continue
  }
  set logic_area [expr {$logic_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  foreach outline $outlines {
    lassign $outline x0 y0 x1 y1
    set distance [expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest eq ""} {
    break
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_cell [format "%s at %.2f %.2f um" [$inst getName] [um $x] [um $y]]
  }
}
if {$logic_area > 0} {
  note [format "spare cells take %.2f%% of the %.0f um2 of logic cells" \
    [expr {100 * $spare_area / $logic_area}] $logic_area]
}
if {![llength $outlines]} {
  miss "no spare clusters, so no cell has one within $target(spare_reach) um"
} elseif {[um $worst] > $target(spare_reach)} {
  miss [format "largest distance to a spare cluster %.2f um, limit %.0f, from %s" \
    [um $worst] $target(spare_reach) $worst_cell]
} else {
  pass [format "largest distance to a spare cluster %.2f um, from %s" [um $worst] $worst_cell]
}

# Spare connections
# Every input of a spare is tied low by a tie cell of its own cluster, no
# tie drives more than the fanout limit, outputs stay open and the flop is in
# no chain. Its clock pin is on the ungated core clock: the port's net, or at
# a routed level a net reached from it through buffers and inverters only.
# A used spare gate may have any input on a driven signal net and its output
# loaded. A used flop may have only D and RESET_B on signal nets, as its scan
# pins stay tied.
proc net_driven {net pin} {
  foreach other [$net getITerms] {
    if {$other ne $pin && [$other isOutputSignal]} {
      return 1
    }
  }
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "INPUT"} {
      return 1
    }
  }
  return 0
}
set clock_nets [dict create]
set clock_port [$block_db findBTerm $target(spare_clock)]
if {$clock_port ne "NULL" && [$clock_port getNet] ne "NULL"} {
  set front [list [$clock_port getNet]]
  while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    if {[dict exists $clock_nets [$net getName]]} {
      continue
    }
    dict set clock_nets [$net getName] 1
    foreach iterm [$net getITerms] {
      set cell [$iterm getInst]
      set master [[$cell getMaster] getName]
      if {[[$iterm getMTerm] getName] ne "A"
          || !([string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master])} {
        continue
      }
      foreach out [$cell getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend front [$out getNet]
        }
      }
    }
  }
}
set untied 0
set overloaded 0
set driving 0
set chained 0
set off_clock 0
set spare_flops 0
set used_flops 0
set used_inputs 0
set used_outputs 0
set undriven 0
foreach cluster [lsort [dict keys $spare_clusters]] {
  foreach inst [dict get $spare_clusters $cluster] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    set used [dict exists $used_spares $name]
    if {$master eq $target(spare_flop)} {
      incr spare_flops
      if {$used} {
        incr used_flops
      }
      if {[dict exists $in_chain $name]} {
        incr chained
        puts "  spare flop $name is in a scan chain"
      }
      set clock [[$inst findITerm CLK] getNet]
      if {$clock eq "NULL" || ![dict exists $clock_nets [$clock getName]]} {
        incr off_clock
        puts "  spare flop $name is clocked by [expr {$clock eq "NULL" ? "nothing" : [$clock getName]}]"
      }
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {$master eq $target(spare_flop) && $pin eq "CLK"} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        if {$net eq "NULL"} {
          continue
        }
        set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        if {$master eq $target(spare_tie)} {
          if {$loads > $target(spare_tie_fanout)} {
            incr overloaded
            puts "  spare tie $name drives $loads pins"
          }
        } elseif {$loads > 0 && $used} {
          incr used_outputs
        } elseif {$loads > 0} {
          incr driving
          puts "  spare $name/$pin drives [$net getName]"
        }
        continue
      }
      if {$used && ($master ne $target(spare_flop) || $pin in {D RESET_B})} {
        if {$net eq "NULL" || ![net_driven $net $iterm]} {
          incr undriven
          puts "  used spare $name/$pin is on [expr {$net eq "NULL" ? "no net" : "[$net getName], which nothing drives"}]"
        } else {
          incr used_inputs
        }
        continue
      }
      set tied 0
      if {$net ne "NULL"} {
        foreach other [$net getITerms] {
          set driver [$other getInst]
          if {[$other isOutputSignal] && [[$driver getMaster] getName] eq $target(spare_tie)
              && [string match "spare_${cluster}_*" [$driver getName]]} {
            set tied 1
          }
        }
      }
      if {!$tied} {
        incr untied
        if {$untied <= 5} {
          puts "  spare $name/$pin is on [expr {$net eq "NULL" ? "no net" : [$net getName]}], not a tie of $cluster"
        }
      }
    }
  }
}
if {$untied} {
  miss "$untied spare inputs not tied low in their cluster"
} elseif {$spare_count && [dict size $used_spares]} {
  pass "every input of the free spares and the used flops' scan inputs tied low in their cluster"
} elseif {$spare_count} {
  pass "every spare input tied low in its cluster"
}
if {$undriven} {
  miss "$undriven inputs of used spares on no driven net"
} elseif {[dict size $used_spares]} {
  pass "[dict size $used_spares] used spares, $used_inputs inputs on driven signal nets,\
    $used_outputs outputs loaded"
}
if {$overloaded} {
  miss "$overloaded spare ties above $target(spare_tie_fanout) loads"
} elseif {$spare_count} {
  pass "no spare tie above $target(spare_tie_fanout) loads"
}
if {$driving} {
  miss "$driving spare outputs drive a net"
} elseif {$spare_count && [dict size $used_spares]} {
  pass "outputs of the free spares open"
} elseif {$spare_count} {
  pass "spare outputs open"
}
if {$chained} {
  miss "$chained spare flops in a scan chain"
} elseif {$used_flops} {
  pass "$spare_flops spare flops in no scan chain, scan inputs low, data low on the\
    [expr {$spare_flops - $used_flops}] free ones"
} elseif {$spare_flops} {
  pass "$spare_flops spare flops in no scan chain, data and scan inputs low"
}
if {$off_clock} {
  miss "$off_clock spare flops off the $target(spare_clock) tree"
} elseif {$spare_flops} {
  set tree_nets [dict size $clock_nets]
  pass "$spare_flops spare flops on the ungated $target(spare_clock) tree, $tree_nets\
    [expr {$tree_nets == 1 ? "net" : "nets"}] from its port"
}
note "dont_touch is not held in a DEF, so the spare report checks it on the final database"

# Revision pairs
# The tie-high and tie-low cells of a bit abut in one row, fixed, and the
# pair stands within the stated distance of the first register that the
# driving cell's net reaches through combinational cells.
proc first_register {net} {
  set front [list $net]
  set seen [dict create]
  while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getName] in {Q Q_N}} {
          return $inst
        }
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend front [$out getNet]
        }
      }
    }
  }
  return ""
}

set pairs [dict create]
set sets [dict create]
foreach inst $cells {
  if {[regexp {^((.*u_revision)\..*)\.u_tie(hi|lo)$} [$inst getName] -> bit set kind]
      && [[$inst getMaster] getName] eq "sg13g2_tie$kind"} {
    dict lappend pairs $bit $inst
    dict set sets $set [expr {[dict exists $sets $set] ? [dict get $sets $set] + 1 : 1}]
  }
}
set set_count [dict size $sets]
if {![info exists target(revision_sets,$level_name)]} {
  miss "no revision target for $level_name"
} elseif {$set_count != $target(revision_sets,$level_name)} {
  miss "$set_count sets of revision cells, expected $target(revision_sets,$level_name)"
} else {
  pass "$set_count sets of revision cells: [join [lsort [dict keys $sets]] {, }]"
}
dict for {set count} $sets {
  if {$count != 2 * $target(revision_bits)} {
    miss "$set holds $count revision cells, expected [expr {2 * $target(revision_bits)}]"
  }
}
set apart 0
set far 0
set revision_worst 0
foreach bit [lsort -dictionary [dict keys $pairs]] {
  set pair [dict get $pairs $bit]
  if {[llength $pair] != 2} {
    incr apart
    puts "  revision bit $bit has [llength $pair] tie cells"
    continue
  }
  lassign $pair first second
  set box1 [$first getBBox]
  set box2 [$second getBBox]
  if {[$box1 yMin] != [$box2 yMin] || [$first getOrient] ne [$second getOrient]
      || ([$box1 xMax] != [$box2 xMin] && [$box2 xMax] != [$box1 xMin])} {
    incr apart
    puts [format "  revision bit %s: %s at %.2f %.2f and %s at %.2f %.2f um do not abut in one row" $bit \
      [[$first getMaster] getName] [um [$box1 xMin]] [um [$box1 yMin]] \
      [[$second getMaster] getName] [um [$box2 xMin]] [um [$box2 yMin]]]
  }
  foreach inst $pair {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      incr apart
      puts "  revision cell [$inst getName] is not fixed"
    }
  }
  set drivers {}
  foreach inst $pair {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend drivers $net
      }
    }
  }
  if {[llength $drivers] != 1} {
    incr far
    puts "  revision bit $bit has [llength $drivers] driving cells, expected 1"
    continue
  }
  set register [first_register [lindex $drivers 0]]
  if {$register eq ""} {
    incr far
    puts "  revision bit $bit reaches no register"
    continue
  }
  set x0 [expr {min([$box1 xMin], [$box2 xMin])}]
  set x1 [expr {max([$box1 xMax], [$box2 xMax])}]
  set y0 [expr {min([$box1 yMin], [$box2 yMin])}]
  set y1 [expr {max([$box1 yMax], [$box2 yMax])}]
  set rbox [$register getBBox]
  set distance [um [expr {max([$rbox xMin] - $x1, 0, $x0 - [$rbox xMax]) + max([$rbox yMin] - $y1, 0, $y0 - [$rbox yMax])}]]
  set revision_worst [expr {max($revision_worst, $distance)}]
  if {$distance > $target(revision_distance)} {
    incr far
    puts [format "  revision bit %s is %.2f um from its register %s" $bit $distance [$register getName]]
  }
}
if {$apart} {
  miss "$apart revision pair faults, cells apart, in two rows or not fixed"
} elseif {[dict size $pairs]} {
  pass "[dict size $pairs] revision pairs abut in one row, fixed"
}
if {$far} {
  miss "$far revision bits not within $target(revision_distance) um of their first register"
} elseif {[dict size $pairs]} {
  pass [format "every revision pair within %.2f um of its first register, limit %.0f" $revision_worst \
    $target(revision_distance)]
}

if {[llength $misses]} {
  puts "floorplan check: [llength $misses] misses"
  exit 1
}
puts "floorplan check: passed"
