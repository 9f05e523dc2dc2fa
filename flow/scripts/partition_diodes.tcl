# Diodes at the partitions' pins
# The partition's abstract carries no antenna areas, so a long top wire into a
# partition input, or from a partition output into a gate here, can break the
# antenna rule in the merged GDS while check_antennas passes. Each partition
# input and each gate that a partition drives gets a diode beside it, and the
# legalizer finds the sites. An input wired straight from a block port a few
# microns away gets none, because the partitions abut the west edge and its
# diode would land far off in a channel.
set block_db [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $kit(antenna_cell)]
set diode_count 0
set diode_reach [expr {50 * [[ord::get_db_tech] getDbUnitsPerMicron]}]

proc partition_diode {net x y} {
  global block_db diode_master diode_count
  set diode [odb::dbInst_create $block_db $diode_master "partition_diode_$diode_count"]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  incr diode_count
}

foreach inst [$block_db getInsts] {
  if {[[$inst getMaster] getName] ni $block(partitions)} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      set near 0
      foreach bterm [$net getBTerms] {
        set port [$bterm getBBox]
        if {abs([$port xMin] - [$box xMin]) + abs([$port yMin] - [$box yMin]) < $diode_reach} {
          set near 1
        }
      }
      if {!$near} {
        partition_diode $net [$box xMin] [$box yMin]
      }
      continue
    }
    foreach load [$net getITerms] {
      set cell [$load getInst]
      if {[$load isInputSignal] && ![[$cell getMaster] isBlock]} {
        lassign [$cell getLocation] x y
        partition_diode $net $x $y
      }
    }
  }
}
puts "partition diodes: $diode_count"

global_connect
detailed_placement
check_placement -verbose
