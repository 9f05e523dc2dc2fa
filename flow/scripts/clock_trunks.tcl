# Port buffers
# The router leaves a port's wire at the layer's own width over the whole
# first run after the via above the pin, 5 to 18 um here, however wide the pin
# is drawn. Each clock port named here drives one buffer placed against its
# pin, so that the long run to the tree starts at a cell pin instead.
set block_db [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block_db getCoreArea]
set row_height [expr {round($kit(row_height) * $dbu)}]
set buffer_width [[[ord::get_db] findMaster $kit(clock_buffer)] getWidth]
foreach name $block(clock_port_buffers) {
  set pin [[$block_db findBTerm $name] getBBox]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - $buffer_width)}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2 - [$core yMin]}]
  set y [expr {min(max([$core yMin] + $y / $row_height * $row_height, [$core yMin]), [$core yMax] - $row_height)}]
  set buffer [insert_buffer -buffer_cell $kit(clock_buffer) -net $name \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name clock_port_buffer_$name -net_name ${name}_buffered]
  set_dont_touch $buffer
}
detailed_placement

# Trunk rule on every clock net above the leaves
# The clock network is walked from the clock ports through buffers, inverters,
# muxes and clock gates. A net is a trunk when it reaches a partition or a
# cell that passes the clock on, so only the nets that feed registers, latches
# and SRAMs alone keep the default width.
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
  set passes 0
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
      continue
    }
    set passes 1
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend pending [$out getNet]
      }
    }
  }
  if {$passes || $partition} {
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
