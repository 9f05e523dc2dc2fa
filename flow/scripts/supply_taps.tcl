# Supply taps of the top, three on the north edge and three on the south edge
# for each rail. Each tap sits on the outermost TopMetal2 strap of its rail,
# where the strap crosses one of the rail's three TopMetal1 trunks over the
# macro column. The points are written for the IR-drop analysis.

source flow/lib/stage.tcl
kit_read_views $block(macros) slow $block(partitions)
read_db $flow(build)/6_final.odb

set block_db [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Trunks are the TopMetal1 straps of the trunk width
set trunk_width [expr {round($block(supply_trunk_width) * $dbu)}]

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
      if {$layer eq "TopMetal1" && [$box getDY] > [$box getDX] && [$box getDX] == $trunk_width} {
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
  if {[llength $trunks] != $block(supply_trunk_pairs) || $north eq ""} {
    error "supply taps: $net_name has [llength $trunks] TopMetal1 trunks, expected $block(supply_trunk_pairs), and a TopMetal2 strap"
  }
  foreach x $trunks {
    foreach {edge y} [list north $north south $south] {
      puts $taps [format "%s TopMetal2 %.3f %.3f %s" $net_name \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $edge]
    }
  }
}
close $taps
puts "supply taps: written to $flow(build)/supply_taps.txt"
