# Clock trunk tapers away from pins
# The router drops a trunk's rule to the layer's own width where it cannot
# keep the rule's spacing, and it may do so at a via in the middle of a run.
# It has also given up the rule over a partition clock pin's whole gcell
# (4.8 um past the pin). Such a net loses its wire here and is routed again
# alone. Tapers that stay within a row height of a pin are pin access and are
# kept.

set taper_reach [expr {round($kit(row_height) * [[ord::get_db_tech] getDbUnitsPerMicron])}]

proc terminal_boxes {net reach} {
  set boxes {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
  return $boxes
}

proc has_loose_taper {net reach} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set boxes [terminal_boxes $net $reach]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set ruled 0
  set point {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                  $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set ruled 0
      set point {}
    } elseif {$op == $odb::dbWireDecoder_RULE} {
      set ruled 1
    } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set next [lrange [$decoder getPoint] 0 1]
      if {!$ruled && [llength $point] && $next ne $point} {
        lassign $point x0 y0
        lassign $next x1 y1
        set near 0
        foreach box $boxes {
          lassign $box bx0 by0 bx1 by1
          if {min($x0, $x1) >= $bx0 && max($x0, $x1) <= $bx1
              && min($y0, $y1) >= $by0 && max($y0, $y1) <= $by1} {
            set near 1
            break
          }
        }
        if {!$near} {
          return 1
        }
      }
      set point $next
    }
  }
  return 0
}

# Trunk nets with a taper beyond pin access
proc loose_taper_nets {reach} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} {
      continue
    }
    if {[has_loose_taper $net $reach]} {
      lappend nets $net
    }
  }
  return $nets
}

# Routes those nets again, alone; returns their names
proc reroute_loose_tapers {reach drc_report} {
  set nets [loose_taper_nets $reach]
  set names {}
  foreach net $nets {
    lappend names [$net getName]
  }
  puts "trunk tapers: [llength $names] nets routed again: $names"
  if {[llength $nets] == 0} {
    return {}
  }
  global_route -start_incremental
  foreach net $nets {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  detailed_route -output_drc $drc_report -verbose 1
  return $names
}
