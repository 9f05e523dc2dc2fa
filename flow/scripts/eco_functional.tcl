# Functional ECO on the routed top: the patched netlist taken into the
# routed 1.0 database, every 1.0 cell held in place and every other net's
# wiring held
#
# The new cells go into the space of the fill cells near their cones. Each
# new register joins the scan chain of its nearest core-clock neighbour and
# the nearest core_clk leaf that still drives fewer than 8 pins. Timing
# repair may size and buffer only new cells and nets.

source flow/lib/stage.tcl
source $::env(ECO_HOOKS)
stage_open_modes 0_start {stage_read_spef 0_start}
set_dont_use $kit(dont_use)
source flow/scripts/hold_margins.tcl
source flow/scripts/timing_reports.tcl
timing_reports eco_start

set db_block [ord::get_db_block]
set dbu [$db_block getDbUnitsPerMicron]

# 1.0 cells and fill
set old_cells {}
set fill {}
foreach inst [$db_block getInsts] {
  if {[[$inst getMaster] getType] == "CORE_SPACER"} {
    lappend fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
    odb::dbInst_destroy $inst
    continue
  }
  dict set old_cells [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
  odb::dbBoolProperty_create $inst eco_start 1
}
set old_nets {}
foreach net [$db_block getNets] {
  dict set old_nets [$net getName] 1
}
puts "eco: [dict size $old_cells] cells and [llength $fill] fill cells at the start"

# New logic
stage_route_settings
global_route -start_incremental
puts "eco: [eco_take_netlist $::env(ECO_SCAN_NETLIST)] nets with other pins"

# New gates can take the name of a removed 1.0 gate, since both netlists
# number their gates from one, so each new gate gets a prefix. Registers keep
# their names.
set new_cells {}
set kept {}
foreach inst [$db_block getInsts] {
  if {[odb::dbBoolProperty_find $inst eco_start] != "NULL"} {
    $inst setPlacementStatus LOCKED
    dict set kept [$inst getName] 1
  } else {
    lappend new_cells $inst
  }
}
set removed_cells {}
dict for {name place} $old_cells {
  if {![dict exists $kept $name]} {
    lappend removed_cells $name
  }
}
foreach inst $new_cells {
  if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
    $inst rename eco1_[$inst getName]
  }
}
set old_cells [dict filter $old_cells script {name place} {dict exists $kept $name}]
puts "eco: [llength $new_cells] cells added, [llength $removed_cells] removed"
detailed_placement
check_placement -verbose

# Clock of each new register: the nearest leaf of the ungated core_clk tree
# that drives fewer than 8 pins, counting the registers already given to it
proc eco_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Buffers and inverters between a leaf's driver and the clock port
proc eco_depth {inst} {
  set depth 0
  while {[regexp {^sg13g2_(buf_|inv_)} [[$inst getMaster] getName]]} {
    incr depth
    set net [[$inst findITerm A] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver == ""} {
      break
    }
    set inst $driver
  }
  return $depth
}

set leaves {}
foreach net [$db_block getNets] {
  if {![string match clknet_leaf_*_core_clk [$net getName]]} {
    continue
  }
  set sinks 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr sinks
    }
  }
  dict set leaves [$net getName] [list $net [eco_center $driver] $sinks [eco_depth $driver]]
}

# Only leaves within a level of the tree's usual depth take new registers. A
# few leaves hang near the root for the registers beside the clock port, and
# a register there arrives over a nanosecond before the rest, which breaks
# the skew limit of the scan ports in shift mode.
set depths {}
dict for {leaf data} $leaves {
  dict incr depths [lindex $data 3]
}
set leaf_depth [lindex [lsort -stride 2 -index 1 -integer -decreasing $depths] 0]
puts "eco: core_clk leaves by depth [lsort -stride 2 -integer $depths], new registers within a level of $leaf_depth"

set new_flops [split [string trim [read [open $::env(ECO_NEW_FLOPS)]]] \n]
set clock_moves {}
set leaf_share 2
set leaf_reach [expr {40 * $dbu}]
set leaf_new {}
foreach name $new_flops {
  set flop [$db_block findInst $name]
  if {$flop == "NULL"} {
    error "eco: new register $name is missing"
  }
  lassign [eco_center $flop] x y
  set best ""
  set best_distance 0
  dict for {leaf data} $leaves {
    lassign $data net center sinks depth
    if {$sinks >= $block(clock_fanout) || abs($depth - $leaf_depth) > 1} {
      continue
    }
    if {[dict exists $leaf_new $leaf] && [dict get $leaf_new $leaf] >= $leaf_share} {
      continue
    }
    set distance [expr {abs([lindex $center 0] - $x) + abs([lindex $center 1] - $y)}]
    if {$best == "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best == ""} {
    error "eco: no core_clk leaf with a free pin for $name"
  }
  set clock_pin [$flop findITerm CLK]
  set old_leaf [$clock_pin getNet]
  if {$old_leaf != "NULL"} {
    set old_name [$old_leaf getName]
    if {[dict exists $leaves $old_name]} {
      dict set leaves $old_name [lreplace [dict get $leaves $old_name] 2 2 \
        [expr {[lindex [dict get $leaves $old_name] 2] - 1}]]
    }
    $clock_pin disconnect
  }
  set leaf_net [lindex [dict get $leaves $best] 0]
  $clock_pin connect $leaf_net

  # A register whose leaf is far moves beside the leaf's buffer, since its
  # data path has slack to spare and a long leaf wire would delay every
  # register on that leaf
  if {$best_distance > $leaf_reach} {
    lassign [lindex [dict get $leaves $best] 1] leaf_x leaf_y
    $flop setLocation $leaf_x $leaf_y
  }
  dict set leaves $best [lreplace [dict get $leaves $best] 2 2 [expr {[lindex [dict get $leaves $best] 2] + 1}]]
  dict incr leaf_new $best
  lappend clock_moves [list $name $best [expr {$best_distance / double($dbu)}]]
}
detailed_placement
check_placement -verbose

set report [open [stage_report eco_clock.txt] w]
foreach move $clock_moves {
  puts $report [join $move \t]
}
close $report

# Scan: each new register shifts in front of its nearest 1.0 register on the
# same core_clk tree, taking over that register's scan source
set stitch {}
foreach name $new_flops {
  set flop [$db_block findInst $name]
  lassign [eco_center $flop] x y
  set best ""
  set best_distance 0
  dict for {cell place} $old_cells {
    set inst [$db_block findInst $cell]
    if {$inst == "NULL" || ![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
      continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net == "NULL" || ![string match clknet_leaf_*_core_clk [$clock_net getName]]} {
      continue
    }
    lassign [eco_center $inst] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best == "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  set neighbour_scan [$best findITerm SCD]
  set source_net [$neighbour_scan getNet]
  set flop_scan [$flop findITerm SCD]
  set flop_output [[$flop findITerm Q] getNet]
  $flop_scan disconnect
  $flop_scan connect $source_net
  $neighbour_scan disconnect
  $neighbour_scan connect $flop_output
  lappend stitch [list $name [$best getName] [expr {$best_distance / double($dbu)}]]
}
set report [open [stage_report eco_scan.txt] w]
foreach link $stitch {
  puts $report [join $link \t]
}
close $report

# Chain lengths, walked back from each scan output through buffers, in the
# form that the scan shift check reads
proc eco_driver {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] == "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver == ""} {
      error "eco: scan net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    if {[regexp {^sg13g2_(buf_|dlygate)} [[$inst getMaster] getName]]} {
      set net [[$inst findITerm A] getNet]
      continue
    }
    return [list inst $inst]
  }
}

for {set chain 0} {$chain < $block(scan_chains)} {incr chain} {
  set port [expr {$block(scan_first_port) + $chain}]
  set node [eco_driver [[$db_block findBTerm "$block(scan_out)\[$port\]"] getNet]]
  set flops 0
  while {[lindex $node 0] == "inst"} {
    set inst [lindex $node 1]
    if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
      incr flops
      set node [eco_driver [[$inst findITerm SCD] getNet]]
    } else {
      set node [eco_driver [[$inst findITerm D] getNet]]
    }
  }
  if {[lindex $node 1] != "$block(scan_in)\[$port\]"} {
    error "eco: chain $chain starts at [lindex $node 1], not at $block(scan_in)\[$port\]"
  }
  if {$flops > $block(scan_max_length)} {
    error "eco: chain $chain has $flops flops"
  }
  puts "scan: chain $chain of $flops flops"
}

# Repair of new cells and nets only
set held_nets 0
foreach net [$db_block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[dict exists $old_nets [$net getName]] && [$net getWire] != "NULL"} {
    set_dont_touch [sta::find_net [$net getName]]
    incr held_nets
  }
}
dict for {name place} $old_cells {
  set inst [$db_block findInst $name]
  if {$inst != "NULL"} {
    set_dont_touch [sta::find_instance $name]
  }
}
puts "eco: $held_nets nets keep their wires"

estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup -setup_margin $block(setup_margin)
repair_timing -hold -hold_margin $block(hold_margin)
detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing
timing_reports eco_global_route

# Antennas of the new wires, then fill where the new cells left room
repair_antennas $kit(antenna_cell) -ratio_margin $block(antenna_margin) -spare_given
detailed_placement

# The 1.0 fill cells come back where no new cell sits, under their own names
set taken {}
foreach inst [$db_block getInsts] {
  if {[dict exists $old_cells [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
set fill_removed {}
foreach cell $fill {
  lassign $cell name master x y orient status
  set master [[ord::get_db] findMaster $master]
  set x_end [expr {$x + [$master getWidth]}]
  set clear 1
  if {[dict exists $taken $y]} {
    foreach span [dict get $taken $y] {
      if {[lindex $span 0] < $x_end && [lindex $span 1] > $x} {
        set clear 0
        break
      }
    }
  }
  if {!$clear} {
    lappend fill_removed $name
    continue
  }
  set inst [odb::dbInst_create $db_block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  incr restored
}
filler_placement -prefix ECO1_FILL_ $kit(fill_cells)
global_connect
check_placement -verbose
puts "eco: $restored fill cells back in place, [llength $fill_removed] gave way to new cells"

# Route the changed nets around the held wiring
# The router moves sound wires of other nets to make way, and dont_touch does
# not stop it: a free trial moved 266 nets, a core_clk trunk among them. So
# every clock net is made special while the changed nets route, and only a
# leaf net whose Metal1 or Metal2 wire crosses a new cell is left free, since
# it shuts in that cell's pins. Signal nets stay free: the new cells sit in
# former fill space under routed Metal1 and Metal2, and holding every wire
# there left pins without access even with 535 nets freed beside the new cells.
set margin [expr {round(0.5 * $dbu)}]
set new_boxes {}
foreach inst [$db_block getInsts] {
  if {[dict exists $old_cells [$inst getName]] || [[$inst getMaster] getType] == "CORE_SPACER"} {
    continue
  }
  set box [$inst getBBox]
  lappend new_boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}

proc eco_overlaps {x0 y0 x1 y1} {
  foreach box $::new_boxes {
    if {$x0 < [lindex $box 2] && $x1 > [lindex $box 0] && $y0 < [lindex $box 3] && $y1 > [lindex $box 1]} {
      return 1
    }
  }
  return 0
}

proc eco_shuts_in {net} {
  set wire [$net getWire]
  set box [$wire getBBox]
  if {![eco_overlaps [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    return 0
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia] || [[$shape getTechLayer] getName] ni {Metal1 Metal2}} {
      continue
    }
    if {[eco_overlaps [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
      return 1
    }
  }
  return 0
}

set held {}
set freed {}
set crossing 0
foreach net [$db_block getNets] {
  if {![dict exists $old_nets [$net getName]] || [$net getWire] == "NULL" || [$net isSpecial]} {
    continue
  }
  if {[$net getSigType] == "SIGNAL" && [eco_shuts_in $net]} {
    incr crossing
  }
  if {[$net getSigType] != "CLOCK"} {
    continue
  }
  if {[string match clknet_leaf_* [$net getName]] && [eco_shuts_in $net]} {
    lappend freed [$net getName]
    continue
  }
  $net setSpecial
  lappend held $net
}
puts "eco: [llength $held] clock nets held, [llength $freed] leaf nets freed beside new cells"
puts "eco: $crossing signal nets cross a new cell on Metal1 or Metal2 and may move"
set report [open [stage_report eco_freed_nets.txt] w]
puts $report [join $freed \n]
close $report
detailed_route -output_drc [stage_report eco_route_drc.rpt] -verbose 1
foreach net $held {
  $net clearSpecial
}
set antennas [check_antennas -report_file [stage_report eco_antenna.rpt]]
puts "eco: $antennas antenna violations after routing"

# Rerouted nets can break the antenna rule again
for {set round 1} {$antennas > 0 && $round <= 3} {incr round} {
  repair_antennas $kit(antenna_cell) -ratio_margin $block(antenna_margin) -spare_given
  detailed_route -output_drc [stage_report eco_route_drc.rpt] -verbose 1
  set antennas [check_antennas -report_file [stage_report eco_antenna.rpt]]
  puts "eco: $antennas antenna violations after repair round $round"
}

# Records of the edit
set report [open [stage_report eco_cells.txt] w]
foreach inst [$db_block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getType] == "CORE_SPACER"} {
    continue
  }
  if {![dict exists $old_cells $name]} {
    puts $report "added\t$name\t[[$inst getMaster] getName]"
  } elseif {[list {*}[$inst getLocation] [$inst getOrient]] != [dict get $old_cells $name]} {
    puts $report "moved\t$name"
  }
}
foreach name $removed_cells {
  puts $report "removed\t$name"
}
foreach name $fill_removed {
  puts $report "fill_removed\t$name"
}
close $report

foreach inst [$db_block getInsts] {
  set mark [odb::dbBoolProperty_find $inst eco_start]
  if {$mark != "NULL"} {
    odb::dbProperty_destroy $mark
  }
  if {[$inst getPlacementStatus] == "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
stage_save 6_final
write_def $flow(build)/final.def
write_verilog $flow(build)/final.v
stage_write_spef final
stage_read_spef final
timing_reports final
check_antennas -report_file [stage_report final_antenna.rpt]
detailed_route -check_only -output_drc [stage_report final_drc.rpt]
