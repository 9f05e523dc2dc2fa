# angara_dsk die, partitions, macros and pins

set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# Partitions, found by master and ordered by name, u_adc0 first
set partitions {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in $block(partitions)} {
    lappend partitions [list [$inst getName] $inst]
  }
}
set partitions [lsort -index 0 $partitions]
if {[llength $partitions] != 4} {
  error "expected four partitions, found [llength $partitions]"
}
set part_master [[lindex $partitions 0 1] getMaster]
set part_width [um [$part_master getWidth]]
set part_height [um [$part_master getHeight]]
set channel [expr {$block(channel_rows) * $kit(row_height)}]

# Core size
# The column of partitions sets the height. The width is the input strip,
# the column, the corridor east of it, the macro column (the macros turned a
# quarter, so their height is its width) and the east keep-out.
set column_width 0.0
foreach master $block(macros) {
  set column_width [expr {max($column_width, [um [[$db findMaster $master] getHeight]])}]
}
set core_width [expr {$block(input_strip) + $part_width + $block(corridor) + $column_width + $block(east_margin)}]
set core_height [expr {4 * $part_height + 3 * $channel}]
set rows [expr {int(ceil($core_height / $kit(row_height) - 1e-6))}]
set sites [expr {int(ceil($core_width / $kit(site_width)))}]
puts [format "floorplan: partitions %.2f x %.2f um, core %d rows x %d sites" \
  $part_width $part_height $rows $sites]

initialize_floorplan -site $kit(site) -rows $rows -sites $sites -core_space $block(core_space)
kit_make_tracks
set_routing_layers -signal $block(signal_layers) -clock $block(signal_layers)

set block_db [ord::get_db_block]
set core [$block_db getCoreArea]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]

# Partition column against the west edge, behind the input strip
set column_x [expr {$core_lx + $block(input_strip)}]
set index 0
foreach entry $partitions {
  set inst [lindex $entry 1]
  set y [expr {$core_uy - ($index + 1) * $part_height - $index * $channel}]
  place_macro -macro_name [$inst getName] -orientation R0 -location [list $column_x $y] -exact
  $inst setPlacementStatus FIRM
  set part_y($index) $y
  incr index
}
set column_ux [expr {$column_x + $part_width}]
set strip_x [expr {$column_ux + $block(corridor)}]

# Macro column
# The coefficient pair runs down from the north end and the capture pair up
# from the south end. The capture macro that holds the lanes of u_adc0 and
# u_adc1 (g_macro[0]) is the upper one, so those lanes stop short of u_adc3.
set coefficient {}
set capture {}
foreach inst [$block_db getInsts] {
  switch -- [[$inst getMaster] getName] \
    $block(coefficient_macro) {lappend coefficient [list [$inst getName] $inst]} \
    $block(capture_macro) {lappend capture [list [$inst getName] $inst]}
}
set y $core_uy
foreach entry [lsort -index 0 $coefficient] {
  set inst [lindex $entry 1]
  set y [expr {$y - [um [[$inst getMaster] getWidth]]}]
  place_macro -macro_name [$inst getName] -orientation $block(macro_orientation) \
    -location [list $strip_x $y]
  $inst setPlacementStatus FIRM
  set gap_uy $y
  set y [expr {$y - $block(macro_gap)}]
}
set y $core_ly
foreach entry [lsort -index 0 -decreasing $capture] {
  set inst [lindex $entry 1]
  place_macro -macro_name [$inst getName] -orientation $block(macro_orientation) \
    -location [list $strip_x $y]
  $inst setPlacementStatus FIRM
  set y [expr {$y + [um [[$inst getMaster] getWidth]]}]
  set gap_ly $y
  set y [expr {$y + $block(macro_gap)}]
}
set gap_middle [expr {($gap_ly + $gap_uy) / 2}]
puts [format "floorplan: corridor %.2f um, macro column %.2f um, gap %.2f to %.2f um" \
  $block(corridor) $column_width $gap_ly $gap_uy]

# Keep-outs
# The partitions' halo also takes the rows of the input strip, so those rows
# are put back after the cut, beside each partition and clear of the channels'
# own rows.
set strip_sites [expr {int(round($block(input_strip) / $kit(site_width)))}]
set full_rows {}
foreach row [$block_db getRows] {
  lappend full_rows [list [lindex [$row getOrigin] 1] [$row getOrient] [$row getSite]]
}
cut_rows -halo_width_x $block(halo_x) -halo_width_y $block(halo_y)

set left_rows {}
foreach row [$block_db getRows] {
  lassign [$row getOrigin] x y
  if {$x == [$core xMin]} {
    lappend left_rows $y
  }
}
set count 0
foreach entry $full_rows {
  lassign $entry y orient site
  if {$y in $left_rows} {
    continue
  }
  odb::dbRow_create $block_db input_strip_$count $site [$core xMin] $y $orient HORIZONTAL \
    $strip_sites [$site getWidth]
  incr count
}
puts "floorplan: $count rows in the input strip"

# No rows east of the corridor
# Row segments that start in the macro column, east of the coefficient
# macros, are removed, so the supply trunks over the column reach no rails.
# Only the rows through the gap between the macro pairs stay, for the clock
# and reset port buffers.
set removed 0
foreach row [$block_db getRows] {
  if {[lindex [$row getOrigin] 0] >= round($strip_x * $dbu)} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "floorplan: $removed row segments east of the corridor removed"

# Pins
# Each link port stands on the west edge exactly opposite its partition pin,
# because the partitions abut the die edge and leave no room to route along
# it. Each partition's lanes leave the east edge at the height of its lane
# pins, so both run straight.
set die_lx [um [[$block_db getDieArea] xMin]]
foreach entry $partitions {
  foreach iterm [[lindex $entry 1] getITerms] {
    if {![string match $block(partition_west_pins) [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      set box [$iterm getBBox]
      set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
      place_pin -pin_name [$bterm getName] -layer $block(pin_layer) -location [list $die_lx $y] \
        -pin_size {0.72 0.20} -force_to_die_boundary
    }
  }
}
# Each lane port stands on the east edge at the height of its partition's
# own lane pin, on Metal5, which crosses the macro column
set die_ux [um [[$block_db getDieArea] xMax]]
for {set part 0} {$part < 4} {incr part} {
  set inst [lindex $partitions $part 1]
  for {set bit 0} {$bit < 24} {incr bit} {
    set box [[$inst findITerm "out_data\[$bit\]"] getBBox]
    set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
    place_pin -pin_name "out_data\[[expr {24 * $part + $bit}]\]" -layer $block(lane_pin_layer) \
      -location [list $die_ux $y] -pin_size {0.72 0.20} -force_to_die_boundary
  }
}
set_io_pin_constraint -pin_names [get_ports $block(gap_pins)] \
  -region right:[expr {$gap_middle - 20}]-[expr {$gap_middle + 20}]
# North and south pins stay in the corridor, because the partition column's
# ends leave no room to route along the die edge and the macros block Metal2
# to Metal4
set pins_lx [expr {$column_ux + $block(halo_x)}]
set pins_ux [expr {$strip_x - $block(halo_x)}]
proc pin_edge {name} {
  global block
  foreach {pattern side} $block(pin_edges) {
    if {[string match $pattern $name]} {
      return $side
    }
  }
  return east
}
foreach {edge region} {north top south bottom} {
  set ports {}
  foreach port [get_ports *] {
    if {[pin_edge [get_full_name $port]] eq $edge} {
      lappend ports $port
    }
  }
  set_io_pin_constraint -pin_names $ports -region $region:$pins_lx-$pins_ux
}
place_pins -hor_layers $block(pin_layer) -ver_layers $block(pin_layer_vertical) -corner_avoidance 10 \
  -min_distance $block(pin_spacing)
