# Scan stitching by location
# Flops are grouped by the clock root that reaches them in functional mode,
# ordered within a group in rows that alternate direction, and the whole
# sequence is cut into equal chains. Where a chain passes from one group to
# the next, a lockup latch on the launching flop's clock holds the shifted
# bit for half a cycle, because the groups' trees are balanced only to 300 ps
# in test mode.

set block_db [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Clock root of a flop
# Buffers, inverters and clock gates are passed through. A clock mux or a
# port ends the walk.
proc scan_clock_root {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return unclocked
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    switch -glob $master {
      sg13g2_slgcp_* -
      sg13g2_lgcp_* {
        set iterm [$cell findITerm CLK]
      }
      sg13g2_buf_* -
      sg13g2_inv_* {
        set iterm [$cell findITerm A]
      }
      default {
        return [$cell getName]
      }
    }
  }
  return [$iterm getName]
}

proc scan_is_first_stage {inst} {
  global block
  foreach pattern $block(sync_first_stage) {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

# Groups by clock root
set groups [dict create]
foreach flop [scan_flops] {
  dict lappend groups [scan_clock_root $flop] $flop
}

# Group order
# The largest group, the core clock's, goes between the others, so that a
# chain only passes between the core and one other domain. Those crossings
# are already bounded in functional mode, while two other domains have no
# path between them at all.
set roots {}
foreach root [dict keys $groups] {
  lappend roots [list $root [llength [dict get $groups $root]]]
}
set roots [lsort -integer -decreasing -index 1 [lsort -index 0 $roots]]
set core_root [lindex $roots 0 0]
set order $core_root
if {[llength $roots] > 1} {
  set order [concat [list [lindex $roots 1 0]] $order]
  foreach entry [lrange $roots 2 end] {
    lappend order [lindex $entry 0]
  }
}

# Serpentine order within each group, rows of 50 um
set band [expr {50 * $dbu}]
set sequence {}
foreach root $order {
  set keyed {}
  foreach flop [dict get $groups $root] {
    lassign [$flop getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $flop $root]
  }
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend sequence [lrange $entry 2 3]
  }
  puts "scan: [llength [dict get $groups $root]] flops on $root"
}

set total [llength $sequence]
set chain_count $block(scan_chains)
set length [expr {($total + $chain_count - 1) / $chain_count}]
if {$length > $block(scan_max_length)} {
  error "chains of $length flops exceed $block(scan_max_length)"
}

# Tie cell for the lockup latches' reset
set tie_high ""
proc scan_tie_high {} {
  global tie_high block_db
  if {$tie_high eq ""} {
    set cell [odb::dbInst_create $block_db [[ord::get_db] findMaster sg13g2_tiehi] scan_lockup_tie]
    set tie_high [odb::dbNet_create $block_db scan_lockup_high]
    [$cell findITerm L_HI] connect $tie_high
  }
  return $tie_high
}

proc scan_output_net {flop} {
  global block_db
  set q [$flop findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block_db "[$flop getName]_scan_q"]
    $q connect $net
  }
  return $net
}

set latches 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set links [lrange $sequence [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]

  # The last flop must be a core flop and not a synchronizer's first stage,
  # because the scan output is timed on the core clock in every mode
  set last [expr {[llength $links] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    lassign [lindex $links $index] candidate root
    if {$root eq $core_root && ![scan_is_first_stage $candidate]} {
      break
    }
  }
  if {$index < 0} {
    error "chain $chain has no core flop to end on"
  }
  if {$index != $last} {
    set tail [lindex $links $index]
    set links [concat [lreplace $links $index $index] [list $tail]]
  }

  # The first flop must be a core flop too, because the scan input is timed
  # on the core clock, and a partition's view shows no scan enable
  if {[lindex $links 0 1] ne $core_root} {
    for {set index 1} {$index < [llength $links]} {incr index} {
      if {[lindex $links $index 1] eq $core_root} {
        break
      }
    }
    set head [lindex $links $index]
    set links [concat [list $head] [lreplace $links $index $index]]
  }

  # A synchronizer's first stage may feed its second stage and the next
  # scan flop, but no lockup latch, so none stands where the clock changes
  for {set index 0} {$index < [llength $links] - 1} {incr index} {
    lassign [lindex $links $index] flop root
    if {$root eq [lindex $links [expr {$index + 1}] 1] || ![scan_is_first_stage $flop]} {
      continue
    }
    for {set other [expr {$index - 1}]} {$other >= 0} {incr other -1} {
      lassign [lindex $links $other] candidate candidate_root
      if {$candidate_root eq $root && ![scan_is_first_stage $candidate]} {
        break
      }
    }
    if {$other < 0} {
      error "chain $chain: no flop to take the place of [$flop getName] before a clock change"
    }
    set moved [lindex $links $other]
    set links [lreplace $links $other $other [lindex $links $index]]
    set links [lreplace $links $index $index $moved]
  }

  set port_index [expr {$block(scan_first_port) + $chain}]
  set scan_in_port [$block_db findBTerm "$block(scan_in)\[$port_index\]"]
  if {$scan_in_port eq "NULL"} {
    error "port $block(scan_in)\[$port_index\] not found"
  }
  set scan_in_net [$scan_in_port getNet]
  if {$scan_in_net eq "NULL"} {
    set scan_in_net [odb::dbNet_create $block_db "$block(scan_in)\[$port_index\]"]
    $scan_in_port connect $scan_in_net
  }
  set source $scan_in_net
  set source_root ""
  set previous ""
  foreach link $links {
    lassign $link flop root
    if {$previous ne "" && $root ne $source_root} {
      set latch [odb::dbInst_create $block_db [[ord::get_db] findMaster $block(lockup_latch)] \
        "scan_lockup_${chain}_$latches"]
      lassign [$previous getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $source
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm RESET_B] connect [scan_tie_high]
      set source [odb::dbNet_create $block_db "scan_lockup_${chain}_${latches}_q"]
      [$latch findITerm Q] connect $source
      incr latches
    }
    [$flop findITerm SCD] connect $source
    set source [scan_output_net $flop]
    set source_root $root
    set previous $flop
  }

  # Chain end to the scan output port, in place of the tie cell that the RTL
  # leaves there
  set port [$block_db findBTerm "$block(scan_out)\[$port_index\]"]
  set old [$port getNet]
  if {$old ne "NULL"} {
    foreach iterm [$old getITerms] {
      set cell [$iterm getInst]
      if {[string match sg13g2_tie* [[$cell getMaster] getName]]} {
        odb::dbInst_destroy $cell
      }
    }
    $port disconnect
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  $port connect $source
  puts "scan: chain $chain of [llength $links] flops"
}
puts "scan: $total flops in $chain_count chains, $latches lockup latches"

if {$tie_high ne ""} {
  lassign [[lindex $sequence 0 0] getLocation] x y
  set tie [$block_db findInst scan_lockup_tie]
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
}

foreach flop [scan_flops] {
  if {[[$flop findITerm SCD] getNet] eq "NULL"} {
    error "flop [$flop getName] left out of every chain"
  }
}
