# Clock trunk width on a routed level
# openroad -exit -no_init scripts/trunk_width.tcl, with LEVEL (dsk_adc or angara_dsk), DESIGN (routed DEF or odb) and CLOCK_PORTS set, and optionally REPORT (the hand-off report of every trunk net)

# A run that stops early overwrites the report with its failure, so that no
# older report is left behind looking current
proc fail {message} {
  puts "FAIL trunk_width: $message"
  if {[info exists ::env(REPORT)] && $::env(REPORT) ne ""} {
    catch {
      file mkdir [file dirname $::env(REPORT)]
      set out [open $::env(REPORT) w]
      puts $out "FAIL trunk_width: $message"
      close $out
    }
  }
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
  set net_roles($name) $roles
  if {"partition" in $roles || "pass" in $roles} {
    lappend trunks [list $net $port]
  } elseif {"sink" in $roles || "gate" in $roles} {
    incr leaf_count
  }
}

if {![llength $trunks]} {
  fail "no clock trunk net found from $::env(CLOCK_PORTS) ($leaf_count leaf nets)"
}

# Terminals that a net connects, each with its name and shape
proc terminals {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend found [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend found [list [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $found
}

# Driver of a net, a cell pin or an input port
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] \
        [[[$iterm getInst] getMaster] getName]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list [$bterm getName] port]
    }
  }
  return [list - -]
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

# Terminal nearest a segment drawn at its width, and how far the segment
# reaches beyond that terminal's shape. Within the allowance this is the
# pin-access test of the check.
proc nearest_terminal {segment terminals} {
  lassign $segment layer_name width x0 y0 x1 y1
  set half [expr {$width / 2}]
  set nearest -
  set nearest_reach Inf
  foreach terminal $terminals {
    lassign $terminal name bx0 by0 bx1 by1
    set reach [expr {max(0, $bx0 - ($x0 - $half), $x1 + $half - $bx1,
                         $by0 - ($y0 - $half), $y1 + $half - $by1)}]
    if {$reach < $nearest_reach} {
      set nearest $name
      set nearest_reach $reach
    }
  }
  return [list $nearest $nearest_reach]
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

set failures 0
set taper_total 0.0
set taper_longest 0.0
set lines {}
lappend lines [format "%-40s %-10s %-24s %6s %9s %9s %s" net port layers tapers "total um" "longest" result]

# Hand-off report tables
set segment_count 0
set worst_ratio Inf
set worst_where -
set taper_ratio Inf
set longest_taper {0 - - 0}
set net_rows [list [format "%-40s %-10s %-48s %-16s %5s %-30s %8s %10s %s" \
  net port driver cell loads "load kinds" segments "length um" result]]
set layer_rows [list [format "%-40s %-10s %8s %9s %9s %10s %9s %9s %10s" \
  net layer segments "min um" "max um" "length um" "layer min" "twice" "taper um"]]
set taper_rows [list [format "%-40s %-48s %-10s %8s %9s %11s %10s %s" \
  net pin layer "width um" "length um" "beyond pin" "allowed" result]]
set allowance_um [um $allowance]

foreach entry $trunks {
  lassign $entry net port
  set name [$net getName]
  lassign [net_driver $net] driver cell
  set kinds {}
  foreach role [lsort -unique $net_roles($name)] {
    lappend kinds "[llength [lsearch -all $net_roles($name) $role]] $role"
  }
  set loads [llength $net_roles($name)]
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} {
      incr loads
      lappend kinds "1 port"
    }
  }
  set kinds [join $kinds ", "]
  set segments [wire_segments $net]
  if {![llength $segments]} {
    incr failures
    lappend lines [format "%-40s %-10s %-24s %6s %9s %9s %s" $name $port - - - - "FAIL no routing"]
    lappend net_rows [format "%-40s %-10s %-48s %-16s %5d %-30s %8d %10s %s" \
      $name $port $driver $cell $loads $kinds 0 - "FAIL no routing"]
    continue
  }
  set boxes [terminals $net]
  set layers {}
  set tapers 0
  set net_total 0.0
  set net_longest 0.0
  set net_length 0.0
  set far {}
  array unset by_layer
  foreach segment $segments {
    lassign $segment layer_name width x0 y0 x1 y1
    if {$layer_name ni $layers} {
      lappend layers $layer_name
      set by_layer($layer_name) [list 0 $width $width 0.0 0.0]
    }
    set length [expr {double($x1 - $x0 + $y1 - $y0) / $dbu}]
    set net_length [expr {$net_length + $length}]
    incr segment_count
    lassign $by_layer($layer_name) count narrowest widest run narrow_run
    incr count
    set narrowest [expr {min($narrowest, $width)}]
    set widest [expr {max($widest, $width)}]
    set run [expr {$run + $length}]
    set minimum [[$tech findLayer $layer_name] getWidth]
    set ratio [expr {double($width) / $minimum}]
    set required [expr {2 * $minimum}]
    if {$width >= $required} {
      set by_layer($layer_name) [list $count $narrowest $widest $run $narrow_run]
      if {$ratio < $worst_ratio} {
        set worst_ratio $ratio
        set worst_where "$name $layer_name"
      }
      continue
    }
    set by_layer($layer_name) [list $count $narrowest $widest $run [expr {$narrow_run + $length}]]
    incr tapers
    set net_total [expr {$net_total + $length}]
    set net_longest [expr {max($net_longest, $length)}]
    lassign [nearest_terminal $segment $boxes] pin reach
    if {$reach > $allowance} {
      lappend far [format "%s %.2f um at (%.2f %.2f)" $layer_name $length \
        [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}]]
      set taper_result "FAIL beyond pin access"
      if {$ratio < $worst_ratio} {
        set worst_ratio $ratio
        set worst_where "$name $layer_name"
      }
    } else {
      set taper_result ok
      set taper_ratio [expr {min($taper_ratio, $ratio)}]
    }
    if {$length > [lindex $longest_taper 0]} {
      set longest_taper [list $length $name $pin [um $reach]]
    }
    lappend taper_rows [format "%-40s %-48s %-10s %8.2f %9.2f %11.2f %10.2f %s" \
      $name $pin $layer_name [um $width] $length [um $reach] $allowance_um $taper_result]
  }
  foreach layer_name $layers {
    lassign $by_layer($layer_name) count narrowest widest run narrow_run
    set minimum [[$tech findLayer $layer_name] getWidth]
    lappend layer_rows [format "%-40s %-10s %8d %9.2f %9.2f %10.2f %9.2f %9.2f %10.2f" \
      $name $layer_name $count [um $narrowest] [um $widest] $run [um $minimum] [um [expr {2 * $minimum}]] $narrow_run]
  }
  set taper_total [expr {$taper_total + $net_total}]
  set taper_longest [expr {max($taper_longest, $net_longest)}]
  if {[llength $far]} {
    incr failures
    set result "FAIL [llength $far] narrow segments beyond pin access: [join $far {, }]"
  } else {
    set result ok
  }
  lappend lines [format "%-40s %-10s %-24s %6d %9.2f %9.2f %s" $name $port [join $layers ,] \
    $tapers $net_total $net_longest $result]
  lappend net_rows [format "%-40s %-10s %-48s %-16s %5d %-30s %8d %10.2f %s" \
    $name $port $driver $cell $loads $kinds [llength $segments] $net_length $result]
}

set summary [format "%s: %d clock trunk nets, tapered wire %.2f um in all, longest %.2f um, allowed within %.2f um of a pin" \
  $level [llength $trunks] $taper_total $taper_longest [expr {double($allowance) / $dbu}]]
if {$failures} {
  set verdict "FAIL trunk_width: $failures of [llength $trunks] clock trunk nets narrower than twice minimum width beyond pin access, or unrouted"
} else {
  set verdict "PASS trunk_width: [llength $trunks] clock trunk nets at twice minimum width outside pin access ($leaf_count leaf nets not judged)"
}
lappend lines $summary $verdict

# Hand-off report
if {[info exists ::env(REPORT)] && $::env(REPORT) ne ""} {
  if {[catch {exec sha256sum $design} digest]} {
    fail "cannot hash $design: $digest"
  }
  set report {}
  lappend report "Clock trunks of $level" ""
  lappend report "design      $design"
  lappend report "sha256      [lindex $digest 0]"
  lappend report "clock ports $::env(CLOCK_PORTS)"
  lappend report [format "rule        trunk wire at least twice the layer's minimum width; narrower wire (taper) only within %.2f um of the pin or port it enters" $allowance_um]
  lappend report "beyond pin  how far a taper, drawn at its width, reaches past the shape of the pin or port it enters"
  lappend report "" "Trunk nets" {*}$net_rows
  lappend report "" "Wiring by layer" {*}$layer_rows
  lappend report "" "Tapers, each at the nearest pin or port" {*}$taper_rows
  lappend report ""
  if {[lindex $longest_taper 1] eq "-"} {
    set longest_text "no taper"
  } else {
    lassign $longest_taper length taper_net taper_pin taper_reach
    set longest_text [format "longest taper %.2f um on %s at %s (%.2f um beyond the pin, %.2f um allowed)" \
      $length $taper_net $taper_pin $taper_reach $allowance_um]
  }
  if {$worst_ratio == Inf} {
    set worst_text "no wire outside pin access"
  } else {
    set worst_text [format "worst width ratio %.2f outside pin access (%s, 2.00 required)" $worst_ratio $worst_where]
  }
  if {$taper_ratio == Inf} {
    set taper_text "no taper within pin access"
  } else {
    set taper_text [format "%.2f in tapers within pin access" $taper_ratio]
  }
  lappend report [format "summary: %d nets, %d segments, %s, %s, %.2f um tapered in all, %s" \
    [llength $trunks] $segment_count $worst_text $taper_text $taper_total $longest_text]
  lappend report $verdict
  file mkdir [file dirname $::env(REPORT)]
  set out [open $::env(REPORT) w]
  puts $out [join $report \n]
  close $out
}
foreach line $lines {
  puts $line
}
exit [expr {$failures ? 1 : 0}]
