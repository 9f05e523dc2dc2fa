# Trunk rule on every clock net above the leaves
# The clock network is walked from the clock ports through buffers, inverters,
# muxes and clock gates. A net is a trunk when it reaches a partition, or when
# none of its loads is a register, a latch or an SRAM, so only the leaf nets
# keep the default width.
proc clock_is_partition {inst} {
  global block
  return [expr {[[$inst getMaster] getName] in $block(partitions)}]
}

proc clock_is_leaf {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 1
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getName] in {Q Q_N}} {
      return 1
    }
  }
  return 0
}

set block_db [ord::get_db_block]
set pending {}
foreach name $block(clock_ports) {
  set bterm [$block_db findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "clock port $name not found"
  }
  lappend pending [$bterm getNet]
}

set trunks {}
set seen [dict create]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  set leaf 0
  set partition 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[clock_is_partition $inst]} {
      set partition 1
    }
    if {[clock_is_leaf $inst]} {
      set leaf 1
      continue
    }
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend pending [$out getNet]
      }
    }
  }
  if {!$leaf || $partition} {
    lappend trunks $net
  }
}

foreach net $trunks {
  assign_ndr -ndr $block(trunk_rule) -net [$net getName]
}
puts "clock trunks: [llength $trunks] of [dict size $seen] clock nets on rule $block(trunk_rule)"
if {![llength $trunks]} {
  error "no clock trunk got the rule $block(trunk_rule)"
}
