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

# Cell roles
# A register clock pin or a macro pin ends the tree, and a partition pin ends
# the trunk. Every other cell that the clock enters (buffer, inverter, clock
# gate, clock mux) passes it on through its outputs.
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
  foreach other [get_lib_pins -of_objects $cell] {
    if {[get_property $other is_register_clock]} {
      set sequential 1
    }
  }
  if {$pin ne "" && [get_property $pin is_register_clock]} {
    set pin_roles($key) sink
  } elseif {$sequential} {
    set pin_roles($key) data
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
    if {$role ne "pass"} {
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [list [$output getNet] $port]
      }
    }
  }
  if {"partition" in $roles || ("pass" in $roles && "sink" ni $roles)} {
    lappend trunks [list $net $port]
  } elseif {"sink" in $roles} {
    incr leaf_count
  }
}

if {![llength $trunks]} {
  fail "no clock trunk net found from $::env(CLOCK_PORTS) ($leaf_count leaf nets)"
}

# Routed width of each trunk segment
# The wire decoder gives the rule of each path. A path without one, or a
# tapered one, has the layer's own width.
proc segment_widths {net} {
  global dbu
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
        set length [expr {double(abs([lindex $next 0] - [lindex $point 0]) + abs([lindex $next 1] - [lindex $point 1])) / $dbu}]
        lappend found [list [$layer getName] [expr {double($width) / $dbu}] $length]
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

set failures 0
set lines {}
set longest_narrow 0.0
lappend lines [format "%-40s %-10s %-24s %9s %9s %s" net port layers narrowest required result]
foreach entry $trunks {
  lassign $entry net port
  set segments [segment_widths $net]
  if {![llength $segments]} {
    incr failures
    lappend lines [format "%-40s %-10s %-24s %9s %9s %s" [$net getName] $port - - - "FAIL no routing"]
    continue
  }
  set layers {}
  set narrowest {}
  set worst_ratio {}
  set narrow 0
  set narrow_length 0.0
  foreach segment $segments {
    lassign $segment layer_name width length
    if {$layer_name ni $layers} {
      lappend layers $layer_name
    }
    set required [expr {2.0 * [[$tech findLayer $layer_name] getWidth] / $dbu}]
    set ratio [expr {$width / $required}]
    if {$worst_ratio eq "" || $ratio < $worst_ratio} {
      set worst_ratio $ratio
      set narrowest [list $width $required $layer_name]
    }
    if {$width < $required - 0.5 / $dbu} {
      incr narrow
      set narrow_length [expr {max($narrow_length, $length)}]
    }
  }
  lassign $narrowest width required layer_name
  if {$narrow} {
    incr failures
    set result [format "FAIL %d segments below twice minimum width, narrowest on %s, longest %.2f um" \
      $narrow $layer_name $narrow_length]
    set longest_narrow [expr {max($longest_narrow, $narrow_length)}]
  } else {
    set result ok
  }
  lappend lines [format "%-40s %-10s %-24s %9.3f %9.3f %s" [$net getName] $port [join $layers ,] \
    $width $required $result]
}

if {[info exists ::env(REPORT)] && $::env(REPORT) ne ""} {
  file mkdir [file dirname $::env(REPORT)]
  set out [open $::env(REPORT) w]
  puts $out [join $lines \n]
  close $out
}
puts [join $lines \n]

if {$failures} {
  fail [format "%d of %d clock trunk nets are narrower than twice minimum width or unrouted (longest narrow segment %.2f um)" \
    $failures [llength $trunks] $longest_narrow]
}
puts "PASS trunk_width: [llength $trunks] clock trunk nets at twice minimum width or more ($leaf_count leaf nets not judged)"
