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
# The column of partitions sets the height. The width is the column, the
# macro-free corridor east of it, the widest macro and room for the east
# port registers.
set widest 0.0
foreach master $block(macros) {
  set widest [expr {max($widest, [um [[$db findMaster $master] getWidth]])}]
}
set core_width [expr {$block(input_strip) + $part_width + $block(corridor) + $widest + $block(east_margin)}]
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
set strip_x [expr {$column_x + $part_width + $block(corridor)}]

# Coefficient table at the north end of the strip
# Both macros face south. The gap between them takes the upper macro's pins.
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
  set y [expr {$y - [um [[$inst getMaster] getHeight]]}]
  place_macro -macro_name [$inst getName] -orientation R0 -location [list $strip_x $y]
  $inst setPlacementStatus FIRM
  set y [expr {$y - $block(macro_gap)}]
}

# Capture buffer at the south end, both macros facing north
set y $core_ly
foreach entry [lsort -index 0 $capture] {
  set inst [lindex $entry 1]
  place_macro -macro_name [$inst getName] -orientation MX -location [list $strip_x $y]
  $inst setPlacementStatus FIRM
  set y [expr {$y + [um [[$inst getMaster] getHeight]] + $block(macro_gap)}]
}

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
lassign $block(lane_band) lane_low lane_high
for {set part 0} {$part < 4} {incr part} {
  set lanes {}
  for {set bit [expr {24 * $part}]} {$bit < 24 * ($part + 1)} {incr bit} {
    lappend lanes [get_ports "out_data\[$bit\]"]
  }
  set_io_pin_constraint -pin_names $lanes \
    -region right:[expr {$part_y($part) + $lane_low}]-[expr {$part_y($part) + $lane_high}]
}
set middle [expr {($core_ly + $core_uy) / 2}]
set_io_pin_constraint -pin_names [get_ports {core_clk core_rst_n out_valid}] \
  -region right:[expr {$middle - 40}]-[expr {$middle + 40}]
# North and south pins stay east of the partition column, whose ends leave
# no room to route along the die edge
set pins_lx [expr {$column_x + $part_width + $block(halo_x)}]
foreach {edge region} {north top south bottom} {
  set names {}
  foreach {pattern side} $block(pin_edges) {
    if {$side eq $edge} {
      lappend names $pattern
    }
  }
  set_io_pin_constraint -pin_names [get_ports $names] -region $region:$pins_lx-$core_ux
}
place_pins -hor_layers $block(pin_layer) -ver_layers $block(pin_layer_vertical) -corner_avoidance 10 \
  -min_distance $block(pin_spacing)
