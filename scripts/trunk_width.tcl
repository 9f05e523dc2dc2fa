# Clock trunk width on a routed level
# openroad -exit -no_init scripts/trunk_width.tcl, with LEVEL (dsk_adc or angara_dsk), DESIGN (routed DEF or odb) and CLOCK_PORTS set, and optionally REPORT (a file for the net list)

proc fail {message} {
  puts "FAIL trunk_width: $message"
  exit 1
}

foreach name {LEVEL DESIGN CLOCK_PORTS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set level $::env(LEVEL)
set design $::env(DESIGN)
if {$level ni {dsk_adc angara_dsk}} {
  fail "LEVEL is $level, not dsk_adc or angara_dsk"
}
if {![file readable $design]} {
  fail "cannot read $design"
}

# Views
if {[catch {
  source flow/lib/kit.tcl
  source flow/$level/setup.tcl
  kit_read_views $block(macros) slow $block(partitions)
  if {[file extension $design] eq ".odb"} {
    read_db $design
  } else {
    read_def $design
  }
} message]} {
  fail "cannot load the views or $design: $message"
}

set db_block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Pin-access allowance
# A wire may narrow to the layer's own width only within one row height of
# the pin or port shape that it enters. Every cell pin lies inside its
# 3.78 um row, so this covers the router's way out of the cell and nothing
# that runs on between cells.
set allowance [expr {round($kit(row_height) * $dbu)}]

# Load roles
# A register, latch or SRAM clock pin is a sink, and so is a clock gate's
# clock pin, but the walk goes on through the gate's output. Buffers,
# inverters and muxes pass the clock, and a partition pin ends the trunk.
proc pin_role {iterm} {
  global block pin_roles
  set master [[$iterm getInst] getMaster]
  set key [$master getName]/[[$iterm getMTerm] getName]
  if {[info exists pin_roles($key)]} {
    return $pin_roles($key)
  }
  if {[$master isBlock]} {
    set pin_roles($key) [expr {[$master getName] in $block(partitions) ? "partition" : "sink"}]
    return $pin_roles($key)
  }
  set cell [get_lib_cells -quiet */[$master getName]]
  if {$cell eq ""} {
    fail "no Liberty cell for [$master getName]"
  }
  set pin [get_lib_pins -quiet -of_objects $cell -filter "name == [[$iterm getMTerm] getName]"]
  set sequential 0
  set outputs 0
  foreach other [get_lib_pins -of_objects $cell] {
    if {[get_property $other is_register_clock]} {
      set sequential 1
    }
    if {[get_property $other direction] eq "output"} {
      incr outputs
    }
  }
  if {$pin ne "" && [get_property $pin is_register_clock]} {
    set pin_roles($key) sink
  } elseif {$sequential} {
    set pin_roles($key) data
  } elseif {!$outputs} {
    set pin_roles($key) end
  } elseif {$pin ne "" && [get_property $pin is_clock]} {
    set pin_roles($key) gate
  } else {
    set pin_roles($key) pass
  }
  return $pin_roles($key)
}

# Clock network from each port
set queue {}
foreach port $::env(CLOCK_PORTS) {
  set bterm [$db_block findBTerm $port]
  if {$bterm eq "NULL"} {
    fail "the design has no clock port $port"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    fail "clock port $port drives no net"
  }
  lappend queue [list $net $port]
}

# A net is a trunk when it feeds a partition or a cell that passes the clock
# on. A net whose loads are all sinks is a leaf and keeps the default rule.
set trunks {}
set leaf_count 0
while {[llength $queue]} {
  set queue [lassign $queue entry]
  lassign $entry net port
  set name [$net getName]
  if {[info exists seen($name)]} {
    continue
  }
  set seen($name) 1
  set roles {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set role [pin_role $iterm]
    lappend roles $role
    if {$role ni {pass gate}} {
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [list [$output getNet] $port]
      }
    }
  }
  if {"partition" in $roles || "pass" in $roles} {
    lappend trunks [list $net $port]
  } elseif {"sink" in $roles || "gate" in $roles} {
    incr leaf_count
  }
}

if {![llength $trunks]} {
  fail "no clock trunk net found from $::env(CLOCK_PORTS) ($leaf_count leaf nets)"
}

# Shapes of the terminals that a net connects
proc terminal_boxes {net} {
  set boxes {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

# Routed wire of a net as boxes, each with its layer and drawn width
# A path with a rule draws at the rule's width, and a tapered path, which
# has none, at the layer's own width. Patches are skipped, because the router
# adds them beside a via for minimum area and they carry no run of the trunk.
proc wire_segments {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set rule_set [$net getNonDefaultRule]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set found {}
  set layer ""
  set width 0
  set ruled 0
  set point {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                  $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set layer [$decoder getLayer]
      set width [$layer getWidth]
      set ruled 0
      set point {}
    } elseif {$op == $odb::dbWireDecoder_RULE} {
      set width [[$decoder getRule] getWidth]
      set ruled 1
    } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set next [lrange [$decoder getPoint] 0 1]
      if {[llength $point] && $next ne $point} {
        lassign $point x0 y0
        lassign $next x1 y1
        lappend found [list [$layer getName] $width [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] \
          [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
      }
      set point $next
    } elseif {$op in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      if {$op == $odb::dbWireDecoder_TECH_VIA} {
        set via [$decoder getTechVia]
      } else {
        set via [$decoder getVia]
      }
      if {[[$via getBottomLayer] getName] eq [$layer getName]} {
        set layer [$via getTopLayer]
      } else {
        set layer [$via getBottomLayer]
      }
      set width [$layer getWidth]
      if {$ruled && $rule_set ne "NULL"} {
        set layer_rule [$rule_set getLayerRule $layer]
        if {$layer_rule ne "NULL"} {
          set width [$layer_rule getWidth]
        }
      }
    }
  }
  return $found
}

# Is a segment, drawn at its width, inside a terminal grown by the allowance
proc near_terminal {segment boxes} {
  global allowance
  lassign $segment layer_name width x0 y0 x1 y1
  set half [expr {$width / 2}]
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 - $half >= $bx0 - $allowance && $x1 + $half <= $bx1 + $allowance
        && $y0 - $half >= $by0 - $allowance && $y1 + $half <= $by1 + $allowance} {
      return 1
    }
  }
  return 0
}

set failures 0
set taper_total 0.0
set taper_longest 0.0
set lines {}
lappend lines [format "%-40s %-10s %-24s %6s %9s %9s %s" net port layers tapers "total um" "longest" result]
foreach entry $trunks {
  lassign $entry net port
  set segments [wire_segments $net]
  if {![llength $segments]} {
    incr failures
    lappend lines [format "%-40s %-10s %-24s %6s %9s %9s %s" [$net getName] $port - - - - "FAIL no routing"]
    continue
  }
  set boxes [terminal_boxes $net]
  set layers {}
  set tapers 0
  set net_total 0.0
  set net_longest 0.0
  set far {}
  foreach segment $segments {
    lassign $segment layer_name width x0 y0 x1 y1
    if {$layer_name ni $layers} {
      lappend layers $layer_name
    }
    set required [expr {2 * [[$tech findLayer $layer_name] getWidth]}]
    if {$width >= $required} {
      continue
    }
    set length [expr {double($x1 - $x0 + $y1 - $y0) / $dbu}]
    incr tapers
    set net_total [expr {$net_total + $length}]
    set net_longest [expr {max($net_longest, $length)}]
    if {![near_terminal $segment $boxes]} {
      lappend far [format "%s %.2f um at (%.2f %.2f)" $layer_name $length \
        [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}]]
    }
  }
  set taper_total [expr {$taper_total + $net_total}]
  set taper_longest [expr {max($taper_longest, $net_longest)}]
  if {[llength $far]} {
    incr failures
    set result "FAIL [llength $far] narrow segments beyond pin access: [join $far {, }]"
  } else {
    set result ok
  }
  lappend lines [format "%-40s %-10s %-24s %6d %9.2f %9.2f %s" [$net getName] $port [join $layers ,] \
    $tapers $net_total $net_longest $result]
}

set summary [format "%s: %d clock trunk nets, tapered wire %.2f um in all, longest %.2f um, allowed within %.2f um of a pin" \
  $level [llength $trunks] $taper_total $taper_longest [expr {double($allowance) / $dbu}]]
if {$failures} {
  set verdict "FAIL trunk_width: $failures of [llength $trunks] clock trunk nets narrower than twice minimum width beyond pin access, or unrouted"
} else {
  set verdict "PASS trunk_width: [llength $trunks] clock trunk nets at twice minimum width outside pin access ($leaf_count leaf nets not judged)"
}
lappend lines $summary $verdict
if {[info exists ::env(REPORT)] && $::env(REPORT) ne ""} {
  file mkdir [file dirname $::env(REPORT)]
  set out [open $::env(REPORT) w]
  puts $out [join $lines \n]
  close $out
}
foreach line $lines {
  puts $line
}
exit [expr {$failures ? 1 : 0}]
