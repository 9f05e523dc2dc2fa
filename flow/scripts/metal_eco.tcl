# Metal-only change of a routed level: spare queries, connections, and the
# wire edits that keep every shape the change does not need to touch
#
# A net's wire is handled as a list of elements, each written back as a path
# of its own: a segment {segment LAYER RULE X1 Y1 EXT1 X2 Y2 EXT2}, a via
# {via BOTTOM TOP VIA X Y} or a patch {patch LAYER X1 Y1 X2 Y2}, in database
# units. Written back unchanged, every net gives the same shapes as before.

set eco(edit_layers) {Metal1 Metal2 Metal3}
set eco(route_layers) Metal2-Metal3
set eco(frozen_layers) {Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2}
set eco(used) {}
set eco(lost) {}
set eco(gained) {}
set eco(new_nets) {}
set eco(new_pins) {}
set eco(lost_pins) {}
set eco(new_drivers) {}
set eco(touched_insts) {}
set eco(fanout_limit) 8

# Wire elements

proc wire_elements {net} {
  set elements {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $elements
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set rule ""
  set point {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                  $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set layer [$decoder getLayer]
      set rule ""
      set point {}
    } elseif {$op == $odb::dbWireDecoder_RULE} {
      set rule [$decoder getRule]
    } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      if {$op == $odb::dbWireDecoder_POINT_EXT} {
        lassign [$decoder getPoint_ext] x y extension
      } else {
        lassign [$decoder getPoint] x y
        set extension ""
      }
      if {[llength $point] && [list $x $y] ne [lrange $point 0 1]} {
        lappend elements [list segment $layer $rule {*}$point $x $y $extension]
      }
      set point [list $x $y $extension]
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      set via [$decoder getTechVia]
      lassign $point x y
      lappend elements [list via [$via getBottomLayer] [$via getTopLayer] $via $x $y]
      if {[$via getBottomLayer] eq $layer} {
        set layer [$via getTopLayer]
      } else {
        set layer [$via getBottomLayer]
      }
      set point [list $x $y ""]
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      lassign [$decoder getRect] dx1 dy1 dx2 dy2
      lassign $point x y
      lappend elements [list patch $layer [expr {$x + $dx1}] [expr {$y + $dy1}] \
        [expr {$x + $dx2}] [expr {$y + $dy2}]]
    } elseif {$op == $odb::dbWireDecoder_VIA} {
      error "eco: block via in the wire of [$net getName]"
    }
  }
  return $elements
}

proc wire_write {net elements} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  if {![llength $elements]} {
    return
  }
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach element $elements {
    switch [lindex $element 0] {
      segment {
        lassign $element kind layer rule x1 y1 ext1 x2 y2 ext2
        if {$rule ne ""} {
          $encoder newPath $layer ROUTED $rule
        } else {
          $encoder newPath $layer ROUTED
        }
        if {$ext1 ne ""} {
          $encoder addPoint $x1 $y1 $ext1
        } else {
          $encoder addPoint $x1 $y1
        }
        if {$ext2 ne ""} {
          $encoder addPoint $x2 $y2 $ext2
        } else {
          $encoder addPoint $x2 $y2
        }
      }
      via {
        lassign $element kind bottom top via x y
        $encoder newPath $bottom ROUTED
        $encoder addPoint $x $y
        $encoder addTechVia $via
      }
      patch {
        lassign $element kind layer x1 y1 x2 y2
        set cx [expr {($x1 + $x2) / 2}]
        set cy [expr {($y1 + $y2) / 2}]
        $encoder newPath $layer ROUTED
        $encoder addPoint $cx $cy
        $encoder addRect [expr {$x1 - $cx}] [expr {$y1 - $cy}] [expr {$x2 - $cx}] [expr {$y2 - $cy}]
      }
    }
  }
  $encoder end
}

# Connectivity of elements

# Points where an element meets others, as {LAYER X Y}
proc element_nodes {element} {
  switch [lindex $element 0] {
    segment {
      lassign $element kind layer rule x1 y1 ext1 x2 y2 ext2
      set name [$layer getName]
      return [list [list $name $x1 $y1] [list $name $x2 $y2]]
    }
    via {
      lassign $element kind bottom top via x y
      return [list [list [$bottom getName] $x $y] [list [$top getName] $x $y]]
    }
  }
  return {}
}

# Whether an element holds a point on a layer
proc element_holds {element layer x y} {
  switch [lindex $element 0] {
    segment {
      lassign $element kind segment_layer rule x1 y1 ext1 x2 y2 ext2
      return [expr {[$segment_layer getName] eq $layer && $x >= min($x1, $x2) && $x <= max($x1, $x2)
        && $y >= min($y1, $y2) && $y <= max($y1, $y2)}]
    }
    via {
      lassign $element kind bottom top via vx vy
      return [expr {$vx == $x && $vy == $y && $layer in [list [$bottom getName] [$top getName]]}]
    }
    patch {
      lassign $element kind patch_layer x1 y1 x2 y2
      return [expr {[$patch_layer getName] eq $layer && $x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2}]
    }
  }
  return 0
}

# Pin shapes of a net's instance pins and ports, as {ITERM LAYER X1 Y1 X2 Y2}
proc net_pin_boxes {net} {
  set boxes {}
  foreach iterm [$net getITerms] {
    set transform [[$iterm getInst] getTransform]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq "NULL"} {
          continue
        }
        set rect [odb::Rect]
        $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $transform apply $rect
        lappend boxes [list $iterm [[$box getTechLayer] getName] \
          [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list $bterm [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

proc node_on_pin {node boxes} {
  lassign $node layer x y
  foreach box $boxes {
    lassign $box term box_layer x1 y1 x2 y2
    if {$box_layer eq $layer && $x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      return $term
    }
  }
  return ""
}

# Whether a node of element INDEX meets another kept element or a pin
proc node_joined {elements index node boxes} {
  if {[node_on_pin $node $boxes] ne ""} {
    return 1
  }
  lassign $node layer x y
  set position 0
  foreach other $elements {
    if {$position != $index && [element_holds $other $layer $x $y]} {
      return 1
    }
    incr position
  }
  return 0
}

# A patch meets an element whose point on its layer lies within half a
# micron of it, since a via's enclosure reaches about that far
proc patch_joined {elements index boxes} {
  lassign [lindex $elements $index] kind layer x1 y1 x2 y2
  set name [$layer getName]
  set reach [expr {[[ord::get_db_block] getDbUnitsPerMicron] / 2}]
  set position 0
  foreach other $elements {
    if {$position != $index} {
      foreach node [element_nodes $other] {
        lassign $node node_layer x y
        if {$node_layer eq $name && $x >= $x1 - $reach && $x <= $x2 + $reach
            && $y >= $y1 - $reach && $y <= $y2 + $reach} {
          return 1
        }
      }
    }
    incr position
  }
  foreach box $boxes {
    lassign $box term box_layer bx1 by1 bx2 by2
    if {$box_layer eq $name && $x1 <= $bx2 && $x2 >= $bx1 && $y1 <= $by2 && $y2 >= $by1} {
      return 1
    }
  }
  return 0
}

# Drops the elements that lead to no pin: a segment or via with an end that
# meets nothing, and a patch on nothing, until none is left
proc wire_prune {net} {
  set boxes [net_pin_boxes $net]
  set elements [wire_elements $net]
  set removed {}
  set changed 1
  while {$changed} {
    set changed 0
    for {set index 0} {$index < [llength $elements]} {incr index} {
      set element [lindex $elements $index]
      if {[lindex $element 0] eq "patch"} {
        set dead [expr {![patch_joined $elements $index $boxes]}]
      } else {
        set dead 0
        foreach node [element_nodes $element] {
          if {![node_joined $elements $index $node $boxes]} {
            set dead 1
          }
        }
      }
      if {$dead} {
        lappend removed $element
        set elements [lreplace $elements $index $index]
        set changed 1
        incr index -1
      }
    }
  }
  wire_write $net $elements
  return $removed
}

# Pin shapes of one instance pin, connected or not
proc iterm_boxes {inst_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  set iterm [$inst findITerm $pin]
  set transform [$inst getTransform]
  set boxes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] eq "NULL"} {
        continue
      }
      set rect [odb::Rect]
      $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $transform apply $rect
      lappend boxes [list $iterm [[$box getTechLayer] getName] \
        [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  return $boxes
}

# Drops only the elements that stand on a pin the net has left
proc wire_cut_at_pin {net inst_name pin} {
  set boxes [iterm_boxes $inst_name $pin]
  set kept {}
  set removed {}
  foreach element [wire_elements $net] {
    set on_pin 0
    if {[lindex $element 0] eq "patch"} {
      lassign $element kind layer x1 y1 x2 y2
      foreach box $boxes {
        lassign $box term box_layer bx1 by1 bx2 by2
        if {$box_layer eq [$layer getName] && $x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1} {
          set on_pin 1
        }
      }
    } else {
      foreach node [element_nodes $element] {
        if {[node_on_pin $node $boxes] ne ""} {
          set on_pin 1
        }
      }
    }
    if {$on_pin} {
      lappend removed $element
    } else {
      lappend kept $element
    }
  }
  wire_write $net $kept
  return $removed
}

# Elements that reach the net's driver on the edit layers alone
proc driver_component {net elements} {
  global eco
  set boxes [net_pin_boxes $net]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    error "eco: [$net getName] has no driver"
  }
  set driver_boxes {}
  foreach box $boxes {
    if {[lindex $box 0] eq $driver} {
      lappend driver_boxes $box
    }
  }
  set reached {}
  set changed 1
  while {$changed} {
    set changed 0
    set index 0
    foreach element $elements {
      if {$index in $reached || ![element_on_layers $element $eco(edit_layers)]} {
        incr index
        continue
      }
      set joined 0
      if {[lindex $element 0] eq "patch"} {
        foreach other $reached {
          foreach node [element_nodes [lindex $elements $other]] {
            if {[element_holds $element {*}$node]} {
              set joined 1
            }
          }
        }
      } else {
        foreach node [element_nodes $element] {
          if {[node_on_pin $node $driver_boxes] ne ""} {
            set joined 1
          }
          foreach other $reached {
            if {[element_holds [lindex $elements $other] {*}$node]} {
              set joined 1
            }
          }
        }
      }
      if {$joined} {
        lappend reached $index
        set changed 1
      }
      incr index
    }
  }
  return $reached
}

proc element_on_layers {element layers} {
  switch [lindex $element 0] {
    segment -
    patch {
      return [expr {[[lindex $element 1] getName] in $layers}]
    }
    via {
      return [expr {[[lindex $element 1] getName] in $layers && [[lindex $element 2] getName] in $layers}]
    }
  }
}

# Spare queries

# Spare clusters by name, each with its centre in microns
proc spare_clusters {} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set clusters {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^spare_(c[0-9]+)_} [$inst getName] -> cluster]} {
      lassign [$inst getLocation] x y
      dict lappend clusters $cluster [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
  }
  set centres {}
  dict for {cluster points} $clusters {
    set sx 0.0
    set sy 0.0
    foreach point $points {
      set sx [expr {$sx + [lindex $point 0]}]
      set sy [expr {$sy + [lindex $point 1]}]
    }
    dict set centres $cluster [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
  }
  return $centres
}

# The clusters in order of distance from an instance, nearest first
proc spare_clusters_near {name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  lassign [$inst getLocation] x y
  set x [expr {double($x) / $dbu}]
  set y [expr {double($y) / $dbu}]
  set order {}
  dict for {cluster centre} [spare_clusters] {
    lappend order [list [expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}] $cluster]
  }
  return [lmap item [lsort -real -index 0 $order] {lindex $item 1}]
}

# A spare whose inputs are all tied and whose outputs are open
proc spare_is_free {inst} {
  global eco
  if {[$inst getName] in $eco(used)} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isSpecial]} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
        return 0
      }
    } elseif {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
      if {$net eq "NULL" || ![string match spare_*_low_* [$net getName]]} {
        return 0
      }
    }
  }
  return 1
}

proc spare_take {cluster master} {
  global eco
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_${cluster}_* [$inst getName]] && [[$inst getMaster] getName] eq $master
        && [spare_is_free $inst]} {
      lappend eco(used) [$inst getName]
      puts "eco: uses [$inst getName] ($master) in cluster $cluster"
      return [$inst getName]
    }
  }
  error "eco: no free $master in cluster $cluster"
}

# Connections

# Cells and nets that hold dont_touch, so that an edit can clear it and set
# it again
proc dont_touch_list {} {
  set insts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
      lappend insts [$inst getName]
    }
  }
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch]} {
      lappend nets [$net getName]
    }
  }
  return [list $insts $nets]
}

proc dont_touch_restore {held} {
  set block [ord::get_db_block]
  lassign $held insts nets
  foreach name $insts {
    [$block findInst $name] setDoNotTouch 1
  }
  foreach name $nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      $net setDoNotTouch 1
    }
  }
}

# Moves instance pins to another net, dont_touch aside
proc move_iterms {iterms net} {
  foreach iterm $iterms {
    [$iterm getInst] setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      $old setDoNotTouch 0
    }
    $net setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
  }
}

proc eco_net {name} {
  global eco
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
    lappend eco(new_nets) $name
    puts "eco: new net $name"
  }
  return $net
}

proc input_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Connects a pin to a net, and cuts it from the net that it leaves. A new
# load on an existing net must keep that net within the fanout limit.
proc eco_connect {inst_name pin net_name} {
  global eco
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: no pin $inst_name/$pin"
  }
  set net [eco_net $net_name]
  set old [$iterm getNet]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    $iterm disconnect
    if {[$old getName] ni $eco(lost)} {
      lappend eco(lost) [$old getName]
    }
    lappend eco(lost_pins) [list [$old getName] $inst_name $pin]
  }
  $iterm connect $net
  if {[$iterm isInputSignal] && [input_count $net] > $eco(fanout_limit)} {
    error "eco: $net_name would drive [input_count $net] loads"
  }
  if {[$net getName] ni $eco(gained)} {
    lappend eco(gained) [$net getName]
  }
  lappend eco(new_pins) [list [$net getName] $inst_name $pin]
  if {$inst_name ni $eco(touched_insts)} {
    lappend eco(touched_insts) $inst_name
  }
  puts [format "eco: %-28s %-6s %s -> %s" $inst_name $pin \
    [expr {$old eq "NULL" ? "open" : [$old getName]}] $net_name]
}

# The net of a pin, or of the same signal nearer a point when that one's
# driver is full: the nets that the same driver reaches through buffers
proc load_point {inst_name pin near_inst} {
  global eco
  set block [ord::get_db_block]
  set net [[[$block findInst $inst_name] findITerm $pin] getNet]
  if {[input_count $net] < $eco(fanout_limit)} {
    return [$net getName]
  }
  error "eco: the net of $inst_name/$pin is full"
}

proc pin_net {inst_name pin} {
  set iterm [[[ord::get_db_block] findInst $inst_name] findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "eco: $inst_name/$pin is open"
  }
  return [$net getName]
}

proc eco_disconnect {inst_name pin} {
  global eco
  set inst [[ord::get_db_block] findInst $inst_name]
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "eco: $inst_name/$pin is open"
  }
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  $iterm disconnect
  if {[$net getName] ni $eco(lost)} {
    lappend eco(lost) [$net getName]
  }
  lappend eco(lost_pins) [list [$net getName] $inst_name $pin]
  puts [format "eco: %-28s %-6s %s -> open" $inst_name $pin [$net getName]]
}

# A revision bit takes its tie-high cell, beside the tie-low cell, as the
# driver of its net, so that the net keeps its wire to the register. The
# tie-low cell takes the tie-high cell's former net, which has no load, as
# the unused cell of the pair had in the base.
proc revision_bit_high {set bit} {
  global eco
  set tielo "$set.g_bit\\\[$bit\\\].u_tielo"
  set tiehi "$set.g_bit\\\[$bit\\\].u_tiehi"
  set bit_net [pin_net $tielo L_LO]
  set spare_net [pin_net $tiehi L_HI]
  eco_disconnect $tielo L_LO
  eco_connect $tiehi L_HI $bit_net
  eco_connect $tielo L_LO $spare_net
  lappend eco(new_drivers) $bit_net
}

# Shapes of every net, as {LAYER X1 Y1 X2 Y2} with vias by their cut layer
proc net_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $shapes
  }
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getType] eq "CUT"} {
          set name [$layer getName]
        }
      }
      lappend shapes [list $name [$via getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    } else {
      lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return [lsort $shapes]
}

proc shape_snapshot {} {
  set snapshot [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      dict set snapshot [$net getName] [net_shapes $net]
    }
  }
  return $snapshot
}

# Shapes of each net that one snapshot has and the other lacks
proc shape_changes {before after} {
  set changes {}
  dict for {name shapes} $after {
    set old {}
    if {[dict exists $before $name]} {
      set old [dict get $before $name]
    }
    if {$old eq $shapes} {
      continue
    }
    set removed {}
    set added {}
    foreach shape $old {
      if {[lsearch -exact -sorted $shapes $shape] < 0} {
        lappend removed $shape
      }
    }
    foreach shape $shapes {
      if {[lsearch -exact -sorted $old $shape] < 0} {
        lappend added $shape
      }
    }
    lappend changes [list $name $removed $added]
  }
  dict for {name shapes} $before {
    if {![dict exists $after $name] && [llength $shapes]} {
      lappend changes [list $name $shapes {}]
    }
  }
  return $changes
}

# Metal length of shapes in microns, by layer
proc shape_lengths {shapes} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set lengths [dict create]
  foreach shape $shapes {
    if {[llength $shape] == 5} {
      lassign $shape layer x1 y1 x2 y2
      set length [expr {max($x2 - $x1, $y2 - $y1) / double($dbu)}]
      if {[dict exists $lengths $layer]} {
        set length [expr {$length + [dict get $lengths $layer]}]
      }
      dict set lengths $layer $length
    }
  }
  return $lengths
}
