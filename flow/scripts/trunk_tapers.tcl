# Clock trunk tapers away from pins
# The router drops a trunk's rule to the layer's own width where it cannot
# keep the rule's spacing, and it may do so at a via in the middle of a run.
# Such a net loses its wire here, so the incremental route that follows
# draws it again at the rule's width. Tapers that stay within a row height
# of a pin are pin access and are kept.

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

set rerouted {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} {
    continue
  }
  if {[has_loose_taper $net $taper_reach]} {
    odb::dbWire_destroy [$net getWire]
    lappend rerouted [$net getName]
  }
}
puts "trunk tapers: [llength $rerouted] nets routed again: $rerouted"
