# Spare cells
# Clusters of spare gates, tie cells and one flop on a staggered grid, after
# global placement and scan stitching and ahead of repair and the tree.
# Every cluster is fixed where it lands, so the legalizer moves the logic
# around it. Gates, ties and their nets are dont_touch. The flop is left
# without it, because the tree builder refuses a dont_touch sink.

set block_db [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block_db getCoreArea]
set row_height [expr {round($kit(row_height) * $dbu)}]

proc spare_dbu {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

proc spare_um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc spare_overlaps {box boxes} {
  lassign $box x0 y0 x1 y1
  foreach other $boxes {
    lassign $other ox0 oy0 ox1 oy1
    if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
      return 1
    }
  }
  return 0
}

# Rows, macros and keep-outs
# A macro's keep-out is its own halo where it has one, else the level's
# halo setting. Placement blockages count as keep-outs too.
set rows [dict create]
foreach row [$block_db getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [$row getSpacing]]
}

set macros {}
set keepouts {}
foreach inst [$block_db getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    lassign [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]] left bottom right top
  } else {
    set left [spare_dbu $block(halo_x)]
    set right $left
    set bottom [spare_dbu $block(halo_y)]
    set top $bottom
  }
  lappend keepouts [list [expr {[$box xMin] - $left}] [expr {[$box yMin] - $bottom}] \
    [expr {[$box xMax] + $right}] [expr {[$box yMax] + $top}]]
}
foreach blockage [$block_db getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "spare: [dict size $rows] row heights, [llength $macros] macros, [llength $keepouts] keep-outs"

# Staggered grid over a region, in um
# Pitches are shrunk so that the first and last rows lie on the region's
# edges and the clusters of even rows on its sides. Odd rows are offset by
# half a pitch. An inset moves every cluster in from the west side by that
# share of the pitch, for a region only one pitch wide.
proc spare_grid {x0 y0 x1 y1 row_pitch cluster_pitch inset} {
  set row_count [expr {max(1, int(ceil(($y1 - $y0) / $row_pitch - 1e-6)))}]
  set column_count [expr {max(1, int(ceil(($x1 - $x0) / $cluster_pitch - 1e-6)))}]
  set step_y [expr {($y1 - $y0) / $row_count}]
  set step_x [expr {($x1 - $x0) / $column_count}]
  set points {}
  for {set row 0} {$row <= $row_count} {incr row} {
    set y [expr {$y0 + $row * $step_y}]
    for {set x [expr {$x0 + ($inset + 0.5 * ($row % 2)) * $step_x}]} {$x <= $x1 + 1e-3} \
      {set x [expr {$x + $step_x}]} {
      lappend points [list $x $y]
    }
  }
  puts [format "spare: grid %.1f to %.1f by %.1f to %.1f um, rows %.1f um apart, clusters %.1f um apart" \
    $x0 $x1 $y0 $y1 $step_y $step_x]
  return $points
}

# Cluster sites
set core_lx [spare_um [$core xMin]]
set core_ly [spare_um [$core yMin]]
set core_ux [spare_um [$core xMax]]
set core_uy [spare_um [$core yMax]]
lassign $block(spare_grid) row_pitch cluster_pitch inset

# Corridor between the partition column's keep-out and the macro column's
set corridor_lx $core_lx
set corridor_ux $core_ux
set partitions {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[[$inst getMaster] getName] in $block(partitions)} {
    set corridor_lx [expr {max($corridor_lx, [spare_um [$box xMax]] + $block(halo_x))}]
    lappend partitions [list [$box yMin] $inst]
  } else {
    set corridor_ux [expr {min($corridor_ux, [spare_um [$box xMin]] - $block(halo_x))}]
  }
}
set partitions [lsort -integer -index 0 $partitions]

set anchors {}
foreach region $block(spare_regions) {
  switch $region {
    core {
      set anchors [concat $anchors [spare_grid $core_lx $core_ly $core_ux $core_uy \
        $row_pitch $cluster_pitch $inset]]
    }
    corridor {
      set anchors [concat $anchors [spare_grid $corridor_lx $core_ly $corridor_ux $core_uy \
        $row_pitch $cluster_pitch $inset]]
    }
    channels {
      # One cluster at the mouth of each channel between two partitions, on
      # the corridor's west edge, for the cells that the placer puts into the
      # channel's east end
      for {set index 1} {$index < [llength $partitions]} {incr index} {
        set low [[lindex $partitions [expr {$index - 1}] 1] getBBox]
        set high [[lindex $partitions $index 1] getBBox]
        set y [expr {([spare_um [$low yMax]] + [spare_um [$high yMin]]) / 2}]
        lappend anchors [list $corridor_lx $y]
        puts [format "spare: channel mouth at y %.1f um" $y]
      }
    }
    strip {
      # One cluster beside the middle of each partition
      foreach inst $macros {
        if {[[$inst getMaster] getName] ni $block(partitions)} {
          continue
        }
        set box [$inst getBBox]
        set x [expr {($core_lx + [spare_um [$box xMin]] - $block(halo_x)) / 2}]
        set y [expr {([spare_um [$box yMin]] + [spare_um [$box yMax]]) / 2}]
        lappend anchors [list $x $y]
        puts [format "spare: input strip beside %s at y %.1f um" [$inst getName] $y]
      }
    }
    gap {
      # One cluster in the widest gap between the macros east of the
      # corridor, where the clock, reset and valid port buffers stand
      set column {}
      foreach inst $macros {
        if {[[$inst getMaster] getName] ni $block(partitions)} {
          set box [$inst getBBox]
          lappend column [list [$box yMin] [$box yMax] [$box xMin]]
        }
      }
      set column [lsort -integer -index 0 $column]
      set widest 0
      for {set index 1} {$index < [llength $column]} {incr index} {
        set low [lindex $column [expr {$index - 1}] 1]
        set high [lindex $column $index 0]
        if {$high - $low > $widest} {
          set widest [expr {$high - $low}]
          set gap_y [expr {[spare_um [expr {$low + $high}]] / 2}]
          set gap_x [expr {([spare_um [lindex $column $index 2]] + $core_ux) / 2}]
        }
      }
      if {$widest == 0} {
        error "spare: no gap between the macros"
      }
      lappend anchors [list $gap_x $gap_y]
      puts [format "spare: gap between the macros at %.1f %.1f um" $gap_x $gap_y]
    }
    default {
      error "spare: unknown region $region"
    }
  }
}

# Cluster content, each cell with its function and index
set content {}
foreach {function master count} [concat $block(spare_cells) $block(spare_ties)] {
  for {set index 0} {$index < $count} {incr index} {
    lappend content [list $function $index [[ord::get_db] findMaster $master]]
  }
}

# Cells into rows no wider than the cluster, widest first
# A cell wider than the rows at the site stays out of that cluster.
proc spare_pack {content width} {
  set packed {}
  set widths {}
  set left_out {}
  set keyed {}
  foreach cell $content {
    lappend keyed [list [[lindex $cell 2] getWidth] $cell]
  }
  foreach entry [lsort -integer -decreasing -index 0 $keyed] {
    lassign $entry cell_width cell
    if {$cell_width > $width} {
      lappend left_out [[lindex $cell 2] getName]
      continue
    }
    set placed 0
    for {set row 0} {$row < [llength $packed]} {incr row} {
      if {[lindex $widths $row] + $cell_width <= $width} {
        lset packed $row [concat [lindex $packed $row] [list $cell]]
        lset widths $row [expr {[lindex $widths $row] + $cell_width}]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend packed [list $cell]
      lappend widths $cell_width
    }
  }
  return [list $packed $left_out]
}

# Row segment at height y that holds x, or the nearest one
proc spare_segment {y x} {
  global rows
  if {![dict exists $rows $y]} {
    return ""
  }
  set best ""
  foreach segment [dict get $rows $y] {
    lassign $segment x0 x1
    set distance [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $segment
      set best_distance $distance
    }
  }
  return $best
}

# Free place for a cluster of the given rows nearest to an anchor
# Each candidate takes consecutive rows, the span that all of them hold, and
# the anchor's x clamped into that span. The nearest candidate that leaves
# the keep-outs and the clusters placed so far clear wins.
proc spare_site {anchor_x anchor_y packed width} {
  global rows row_height keepouts taken block core
  set height [expr {[llength $packed] * $row_height}]
  set wanted_x [expr {[spare_dbu $anchor_x] - $width / 2}]
  set wanted_y [expr {[spare_dbu $anchor_y] - $height / 2}]
  set base [expr {[$core yMin] + round(double($wanted_y - [$core yMin]) / $row_height) * $row_height}]
  set reach [spare_dbu $block(spare_shift)]
  set best ""
  for {set step [expr {-$reach / $row_height}]} {$step <= $reach / $row_height} {incr step} {
    set y [expr {$base + $step * $row_height}]
    set lo ""
    set hi ""
    set spacing ""
    for {set row 0} {$row < [llength $packed]} {incr row} {
      set segment [spare_segment [expr {$y + $row * $row_height}] [spare_dbu $anchor_x]]
      if {$segment eq ""} {
        set lo ""
        break
      }
      lassign $segment x0 x1 orient spacing
      set lo [expr {$lo eq "" ? $x0 : max($lo, $x0)}]
      set hi [expr {$hi eq "" ? $x1 : min($hi, $x1)}]
    }
    if {$lo eq "" || $hi - $lo < $width} {
      continue
    }
    set x [expr {min(max($wanted_x, $lo), $hi - $width)}]
    set x [expr {$lo + (($x - $lo) / $spacing) * $spacing}]
    set box [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
    if {[spare_overlaps $box $keepouts] || [spare_overlaps $box $taken]} {
      continue
    }
    set shift [expr {abs($x - $wanted_x) + abs($y - $wanted_y)}]
    if {$shift <= $reach && ($best eq "" || $shift < $best_shift)} {
      set best $box
      set best_shift $shift
    }
  }
  return $best
}

# Clusters
set clock_net [[$block_db findBTerm $block(spare_clock)] getNet]
if {$clock_net eq "NULL"} {
  error "spare: clock $block(spare_clock) has no net"
}
set cluster_width [spare_dbu $block(spare_cluster_width)]
set taken {}
set clusters 0
set spare_cells 0
set spare_area 0.0
foreach anchor $anchors {
  lassign $anchor anchor_x anchor_y

  # Rows at the anchor set the width: the input strip's are narrower than a
  # cluster
  set segment [spare_segment [expr {[$core yMin] + round(double([spare_dbu $anchor_y] - [$core yMin]) \
    / $row_height) * $row_height}] [spare_dbu $anchor_x]]
  set width $cluster_width
  if {$segment ne ""} {
    set width [expr {min($width, [lindex $segment 1] - [lindex $segment 0])}]
  }
  lassign [spare_pack $content $width] packed left_out
  set used 0
  foreach row $packed {
    set row_width 0
    foreach cell $row {
      incr row_width [[lindex $cell 2] getWidth]
    }
    set used [expr {max($used, $row_width)}]
  }
  set site [spare_site $anchor_x $anchor_y $packed $used]
  if {$site eq ""} {
    puts [format "spare: no free place within %.0f um of %.1f %.1f um, under a macro or its keep-out" \
      $block(spare_shift) $anchor_x $anchor_y]
    continue
  }
  lappend taken $site
  set name [format "c%02d" $clusters]
  incr clusters
  if {[llength $left_out]} {
    puts "spare: $name leaves out [join $left_out {, }], wider than its rows"
  }

  # Cells, row by row from the west
  lassign $site site_x site_y
  set inputs {}
  set ties {}
  set flop ""
  set kept {}
  for {set row 0} {$row < [llength $packed]} {incr row} {
    set y [expr {$site_y + $row * $row_height}]
    set orient [lindex [spare_segment $y $site_x] 2]
    set x $site_x
    foreach cell [lindex $packed $row] {
      lassign $cell function index master
      set inst [odb::dbInst_create $block_db $master "spare_${name}_${function}_$index"]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      incr x [$master getWidth]
      incr spare_cells
      set spare_area [expr {$spare_area + [spare_um [$master getWidth]] * [spare_um [$master getHeight]]}]
      if {[$master getName] eq $block(spare_flop)} {
        set flop $inst
      } else {
        lappend kept $inst
      }
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {[$mterm getName] eq $block(spare_clock_pin) && $inst eq $flop} {
          $iterm connect $clock_net
        } elseif {[$mterm getIoType] eq "INPUT"} {
          lappend inputs $iterm
        } elseif {[$master getName] eq [lindex $block(spare_ties) 1]} {
          lappend ties $iterm
        }
      }
    }
  }

  # Inputs low, shared out over the ties in the order the cells stand
  set share [expr {([llength $inputs] + [llength $ties] - 1) / [llength $ties]}]
  if {$share > $block(spare_tie_fanout)} {
    error "spare: $name needs $share loads a tie cell, limit $block(spare_tie_fanout)"
  }
  for {set tie 0} {$tie < [llength $ties]} {incr tie} {
    set loads [lrange $inputs [expr {$tie * $share}] [expr {($tie + 1) * $share - 1}]]
    if {![llength $loads]} {
      continue
    }
    set net [odb::dbNet_create $block_db "spare_${name}_low_$tie"]
    [lindex $ties $tie] connect $net
    foreach iterm $loads {
      $iterm connect $net
    }
    lappend kept $net
  }

  # dont_touch once connected, since the database then refuses new connections
  foreach object $kept {
    $object setDoNotTouch 1
  }
}

# Figures
set logic_area 0.0
foreach inst [$block_db getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match spare_* [$inst getName]]} {
    set logic_area [expr {$logic_area + [spare_um [$master getWidth]] * [spare_um [$master getHeight]]}]
  }
}
puts [format "spare: %d clusters, %d cells, %.0f um2, %.2f%% of the %.0f um2 of other cells" \
  $clusters $spare_cells $spare_area [expr {100 * $spare_area / $logic_area}] $logic_area]
