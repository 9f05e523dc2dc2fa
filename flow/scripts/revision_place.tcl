# Revision cells
# Each revision bit has a tie-high and a tie-low cell, one of which drives the
# bit. The two are put side by side in one row against the first register
# that the bit reaches and fixed there. Both cells and both nets get
# dont_touch, so that no repair step removes, merges or moves them and a later
# revision can move the bit to the other cell in Metal1, Metal2 and Via1.

set block_db [ord::get_db_block]
set core [$block_db getCoreArea]
set row_height [expr {round($kit(row_height) * [[ord::get_db_tech] getDbUnitsPerMicron])}]

# First register that a net reaches through combinational cells
proc revision_register {net} {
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

proc revision_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Places taken: fixed cells, such as the spare clusters, and the keep-outs
# of the macros
set taken {}
foreach inst [$block_db getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    set halo_x [expr {round($block(halo_x) * [[ord::get_db_tech] getDbUnitsPerMicron])}]
    set halo_y [expr {round($block(halo_y) * [[ord::get_db_tech] getDbUnitsPerMicron])}]
    lappend taken [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
      [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  } elseif {[$inst getPlacementStatus] in {FIRM LOCKED}} {
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block_db getBlockages] {
  set box [$blockage getBBox]
  lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc revision_free {box} {
  global taken
  lassign $box x0 y0 x1 y1
  foreach other $taken {
    lassign $other ox0 oy0 ox1 oy1
    if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
      return 0
    }
  }
  return 1
}

# Row segment at height y that holds x0 to x1
proc revision_row {y x0 x1} {
  global block_db
  foreach row [$block_db getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x0 && $x1 <= [$box xMax]} {
      return $row
    }
  }
  return "NULL"
}

# Pairs by bit
set pairs [dict create]
foreach inst [$block_db getInsts] {
  if {[regexp {^(.*u_revision\..*)\.u_tie(hi|lo)$} [$inst getName] -> bit]} {
    dict lappend pairs $bit $inst
  }
}
if {![dict size $pairs]} {
  error "revision: no revision cells"
}

foreach bit [lsort -dictionary [dict keys $pairs]] {
  set cells [dict get $pairs $bit]
  if {[llength $cells] != 2} {
    error "revision: $bit has [llength $cells] tie cells, not a pair"
  }

  # The driving cell goes against the register, its twin beyond it
  set driver ""
  foreach inst $cells {
    set net [[revision_output $inst] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
      if {$driver ne ""} {
        error "revision: both cells of $bit drive the bit"
      }
      set driver $inst
    }
  }
  if {$driver eq ""} {
    error "revision: neither cell of $bit drives the bit"
  }
  set twin [lindex [lsearch -all -inline -not -exact $cells $driver] 0]
  set register [revision_register [[revision_output $driver] getNet]]
  if {$register eq ""} {
    error "revision: $bit reaches no register"
  }

  # Site beside the register: east or west of it in its own row, else in the
  # rows above and below
  set box [$register getBBox]
  set width [expr {[[$driver getMaster] getWidth] + [[$twin getMaster] getWidth]}]
  set row_y [expr {[$core yMin] + round(double([$box yMin] - [$core yMin]) / $row_height) * $row_height}]
  set site ""
  foreach step {0 1 -1 2 -2 3 -3} {
    set y [expr {$row_y + $step * $row_height}]
    foreach {x side} [list [$box xMax] east [expr {[$box xMin] - $width}] west \
        [$box xMin] east [expr {[$box xMax] - $width}] west] {
      set row [revision_row $y $x [expr {$x + $width}]]
      if {$row eq "NULL"} {
        continue
      }
      set origin [[$row getBBox] xMin]
      set spacing [$row getSpacing]
      set x [expr {$origin + (($x - $origin + ($side eq "west" ? 0 : $spacing - 1)) / $spacing) * $spacing}]
      set candidate [list $x $y [expr {$x + $width}] [expr {$y + $row_height}]]
      if {[revision_free $candidate]} {
        set site [list $x $y $side [$row getOrient]]
        break
      }
    }
    if {$site ne ""} {
      break
    }
  }
  if {$site eq ""} {
    error "revision: no free place beside [$register getName] for $bit"
  }

  lassign $site x y side orient
  set order [expr {$side eq "east" ? [list $driver $twin] : [list $twin $driver]}]
  foreach inst $order {
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr x [[$inst getMaster] getWidth]
  }
  lappend taken [list [lindex $site 0] $y $x [expr {$y + $row_height}]]
  foreach inst $cells {
    set net [[revision_output $inst] getNet]
    if {$net ne "NULL"} {
      $net setDoNotTouch 1
    }
    $inst setDoNotTouch 1
  }
  puts [format "revision: %s from %s, %s of %s" $bit [[$driver getMaster] getName] $side \
    [$register getName]]
}
