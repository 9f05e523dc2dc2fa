# Holds a placed level and its flow settings to the floorplan and scan
# targets of the specification. Exits 1 on any miss or unreadable input.
#
# Run in OpenROAD with CHECK_SETTINGS (the level's setup.tcl) and CHECK_PLACED
# (DEF after placement) set, and for a partition CHECK_FLOORPLAN (DEF after
# the floorplan) too.

set target(utilization) 0.53
set target(utilization_tolerance) 0.01
set target(aspect) 1.5
set target(aspect_tolerance) 0.01
set target(chain_length) 1000
set target(top_layer) Metal5
set target(channel) 40.0
set target(corridor) 100.0

set misses {}
proc miss {text} {
  global misses
  lappend misses $text
  puts "MISS $text"
}
proc pass {text} {
  puts "ok   $text"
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
    read_lef build/$part/$part.lef
  }
} message]} {
  puts "MISS unreadable settings or views: $message"
  exit 1
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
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
foreach layer [concat $layers $block(pin_layer)] {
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
  # Partition column against the west edge, u_adc0 at the north end
  set parts {}
  set srams {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] in $block(partitions)} {
      lappend parts [list [$inst getName] $inst]
    } else {
      lappend srams $inst
    }
  }
  set parts [lsort -index 0 $parts]
  if {[llength $parts] != 4} {
    miss "[llength $parts] partitions, expected 4"
  }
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

  # Corridor east of the column, lane bands, and the macros at the strip's ends
  lassign $block(lane_band) lane_low lane_high
  foreach inst $srams {
    set box [$inst getBBox]
    set name [$inst getName]
    set gap [um [expr {[$box xMin] - $column_east}]]
    if {$gap < $target(corridor)} {
      miss [format "%s stands %.1f um east of the partitions, corridor %.0f" $name $gap $target(corridor)]
    }
    foreach entry $parts {
      set part_box [[lindex $entry 1] getBBox]
      set low [expr {[$part_box yMin] + int($lane_low * $dbu)}]
      set high [expr {[$part_box yMin] + int($lane_high * $dbu)}]
      if {[$box yMin] < $high && [$box yMax] > $low} {
        miss "$name blocks the lanes of [lindex $entry 0]"
      }
    }
    set master [[$inst getMaster] getName]
    if {$master eq $block(coefficient_macro) && [$box yMin] < [[[lindex $parts 0 1] getBBox] yMin]} {
      miss "coefficient macro $name is not at the north end"
    }
    if {$master eq $block(capture_macro) && [$box yMax] > [[[lindex $parts end 1] getBBox] yMax]} {
      miss "capture macro $name is not at the south end"
    }
  }
  pass [format "%d SRAMs checked against the %.0f um corridor and the lane bands" \
    [llength $srams] $target(corridor)]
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
set wrong_side 0
set wrong_layer 0
foreach bterm [$block_db getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set edge east
  foreach {pattern side} $pin_edges {
    if {[string match $pattern $name]} {
      set edge $side
      break
    }
  }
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
  if {[scan_is_flop [[$inst getMaster] getName]]} {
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

if {[llength $misses]} {
  puts "floorplan check: [llength $misses] misses"
  exit 1
}
puts "floorplan check: passed"
