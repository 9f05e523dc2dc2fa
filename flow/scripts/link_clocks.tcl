# Link input registers on a short branch
# Link data may change right at the link clock's edge at the pin, so the
# registers that take it from the pins need hold padding as long as their
# clock's insertion, and that padding is three times as slow at the slow
# corner as at the fast one. The tree builder balances those registers with
# the rest of the link domain and with core_clk behind the test mux. Here they
# get a branch of their own from the first net of their clock that is not
# driven by a buffer (the test mux's output): one buffer for each group of at
# most block(clock_fanout) registers, in order along the pins, and one that
# drives those. Tree buffers left without loads are removed.
set block_db [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_clock_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]}]
}

proc sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Registers behind the link pins
set registers {}
foreach end [get_fanout -from [get_ports $block(link_input_ports)] -endpoints_only] {
  set inst [$block_db findInst [get_full_name [get_cells -of_objects $end]]]
  if {[$inst findITerm CLK] ne "NULL" && [lsearch -exact $registers $inst] < 0} {
    lappend registers $inst
  }
}
if {![llength $registers]} {
  error "link clocks: no register behind $block(link_input_ports)"
}

# Root of their branch: up from the first register through tree buffers.
# Inverting tree cells are stepped over in pairs only, so the root keeps the
# registers' own clock phase.
set net [[[lindex $registers 0] findITerm CLK] getNet]
set inversions 0
set root $net
while {1} {
  set driver [net_driver $net]
  if {$driver eq "" || ![is_clock_buffer [$driver getInst]]} {
    break
  }
  if {[string match sg13g2_inv_* [[[$driver getInst] getMaster] getName]]} {
    incr inversions
  }
  set net [[[$driver getInst] findITerm A] getNet]
  if {$inversions % 2 == 0} {
    set root $net
  }
}
set before {}
foreach inst $registers {
  lappend before [get_property [sta_pin [$inst findITerm CLK]] arrival_max_rise]
}

# Registers in order along the pins, moved to the root
set old_nets {}
set ordered {}
foreach inst $registers {
  lassign [$inst getLocation] x y
  lappend ordered [list $y $x $inst]
}
set ordered [lsort -integer -index 0 $ordered]
foreach entry $ordered {
  set clock [[lindex $entry 2] findITerm CLK]
  set old [$clock getNet]
  if {[lsearch -exact $old_nets $old] < 0} {
    lappend old_nets $old
  }
  $clock disconnect
  $clock connect $root
}

# Leaf buffers, then the branch buffer
set groups [expr {([llength $ordered] + $block(clock_fanout) - 1) / $block(clock_fanout)}]
set size [expr {([llength $ordered] + $groups - 1) / $groups}]
set leaves {}
for {set group 0} {$group < $groups} {incr group} {
  set pins {}
  set sum_x 0
  set sum_y 0
  set members [lrange $ordered [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
  foreach entry $members {
    lappend pins [sta_pin [[lindex $entry 2] findITerm CLK]]
    set sum_x [expr {$sum_x + [lindex $entry 1]}]
    set sum_y [expr {$sum_y + [lindex $entry 0]}]
  }
  set x [expr {double($sum_x) / [llength $members] / $dbu}]
  set y [expr {double($sum_y) / [llength $members] / $dbu}]
  set leaf [insert_buffer -buffer_cell $block(link_clock_buffer) -load_pins $pins -location [list $x $y] \
    -buffer_name link_clock_leaf -net_name link_clock_leaf]
  lappend leaves [list $leaf $x $y]
}
set pins {}
set sum_x 0.0
set sum_y 0.0
foreach entry $leaves {
  lassign $entry leaf x y
  lappend pins [sta::find_pin "[get_full_name $leaf]/A"]
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set branch [insert_buffer -buffer_cell $block(link_clock_buffer) -load_pins $pins \
  -location [list [expr {$sum_x / [llength $leaves]}] [expr {$sum_y / [llength $leaves]}]] \
  -buffer_name link_clock_branch -net_name link_clock_branch]
set_dont_touch $branch
foreach entry $leaves {
  set_dont_touch [lindex $entry 0]
}

# Tree buffers without loads, from the old leaves upwards
set removed 0
set pending {}
foreach net $old_nets {
  lappend pending [$net getName]
}
while {[llength $pending]} {
  set net [$block_db findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1 || [llength [$net getBTerms]]} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq "" || ![is_clock_buffer [$driver getInst]]} {
    continue
  }
  set inst [$driver getInst]
  set input [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
  lappend pending [$input getName]
}

detailed_placement
estimate_parasitics -placement
set after {}
foreach inst $registers {
  lappend after [get_property [sta_pin [$inst findITerm CLK]] arrival_max_rise]
}
set report [open [stage_report link_clocks.rpt] w]
puts $report [format "link input registers %d, root %s, %d leaf buffers, %d tree buffers removed" \
  [llength $registers] [$root getName] [llength $leaves] $removed]
puts $report [format "insertion before %.3f to %.3f ns, after %.3f to %.3f ns" \
  [tcl::mathfunc::min {*}$before] [tcl::mathfunc::max {*}$before] \
  [tcl::mathfunc::min {*}$after] [tcl::mathfunc::max {*}$after]]
close $report
