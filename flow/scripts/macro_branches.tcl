# Broadcast nets into the SRAMs
# A net that reaches the pins of several SRAMs gets a two-level tree at each
# macro: one buffer for every eight pins along the macro's pin edge, and one
# that drives those buffers from the middle of the pins. Each macro's branch is
# then padded for the SRAMs' long hold times on its own. Left to repair, such
# a net became one chain along the whole macro column, and hold padding at its
# root cost the far end its setup.
set block_db [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set branch_cells {}
proc branch_buffer {pins x y} {
  global block branch_cells
  set inst [insert_buffer -buffer_cell $block(branch_buffer) -load_pins $pins \
    -location [list $x $y] -buffer_name macro_branch -net_name macro_branch]
  lappend branch_cells $inst
  return [sta::find_pin "[get_full_name $inst]/A"]
}

set buffers 0
set nets 0
foreach net [$block_db getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set groups [dict create]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] in $block(macros) && [$iterm isInputSignal]} {
      set box [$iterm getBBox]
      dict lappend groups [$inst getName] [list [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
        [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]]
    }
  }
  if {[dict size $groups] < 2} {
    continue
  }
  incr nets
  dict for {name entries} $groups {
    set macro_box [[$block_db findInst $name] getBBox]
    set x [expr {double([$macro_box xMin]) / $dbu - $block(halo_x) - $block(branch_buffer_offset)}]
    set entries [lsort -real -index 0 $entries]
    set inputs {}
    set middle 0.0
    for {set first 0} {$first < [llength $entries]} {incr first $block(branch_fanout)} {
      set chunk [lrange $entries $first [expr {$first + $block(branch_fanout) - 1}]]
      set y 0.0
      set pins {}
      foreach entry $chunk {
        set y [expr {$y + [lindex $entry 0]}]
        lappend pins [lindex $entry 1]
      }
      set y [expr {$y / [llength $chunk]}]
      set middle [expr {$middle + $y}]
      lappend inputs [branch_buffer $pins $x $y]
      incr buffers
    }
    if {[llength $inputs] > 1} {
      branch_buffer $inputs [expr {$x - $block(branch_buffer_offset)}] [expr {$middle / [llength $inputs]}]
      incr buffers
    }
  }
}
# Repair keeps the tree's shape, though it may pad its nets
foreach inst $branch_cells {
  set_dont_touch $inst
}
puts "macro branches: $buffers buffers on $nets nets"
