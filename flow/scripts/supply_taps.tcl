# Supply taps of the top, three on the north edge and three on the south edge
# for each rail. Each tap sits on the outermost TopMetal2 strap of its rail,
# where the strap crosses one of the rail's TopMetal1 straps in the strip east
# of the partitions. The points are written for the IR-drop analysis.

source flow/lib/stage.tcl
kit_read_views $block(macros) slow $block(partitions)
read_db $flow(build)/6_final.odb

set block_db [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block_db getCoreArea]

# Strip east of the partitions and their corridor
set strip_lx 0
foreach inst [$block_db getInsts] {
  if {[[$inst getMaster] getName] in $block(partitions)} {
    set strip_lx [expr {max($strip_lx, [[$inst getBBox] xMax])}]
  }
}
set strip_lx [expr {$strip_lx + int($block(corridor) * $dbu)}]
set strip_ux [$core xMax]

set taps [open $flow(build)/supply_taps.txt w]
puts $taps "# net layer x_um y_um edge"
foreach net_name {VDD VSS} {
  set net [$block_db findNet $net_name]
  set trunks {}
  set north ""
  set south ""
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$layer eq "TopMetal1" && [$box getDY] > [$box getDX] && $x > $strip_lx && $x < $strip_ux} {
        lappend trunks $x
      }
      if {$layer eq "TopMetal2" && [$box getDX] > [$box getDY]} {
        if {$north eq "" || $y > $north} {
          set north $y
        }
        if {$south eq "" || $y < $south} {
          set south $y
        }
      }
    }
  }
  set trunks [lsort -integer -unique $trunks]
  if {[llength $trunks] < 3 || $north eq ""} {
    error "supply taps: $net_name has [llength $trunks] TopMetal1 trunks in the strip and no TopMetal2 strap"
  }

  # Three trunks spread over the strip, at a sixth, a half and five sixths
  set chosen {}
  foreach share {0.1667 0.5 0.8333} {
    set target [expr {$strip_lx + $share * ($strip_ux - $strip_lx)}]
    set best [lindex $trunks 0]
    foreach x $trunks {
      if {abs($x - $target) < abs($best - $target)} {
        set best $x
      }
    }
    lappend chosen $best
  }
  foreach x $chosen {
    foreach {edge y} [list north $north south $south] {
      puts $taps [format "%s TopMetal2 %.3f %.3f %s" $net_name \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $edge]
    }
  }
}
close $taps
puts "supply taps: written to $flow(build)/supply_taps.txt"
