# dsk_adc die, macros and pins

# Core size
# The area counts every flop as its scan twin, since the swap follows at once.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin_of [$master getName]]
  if {$twin ne ""} {
    set master [[ord::get_db] findMaster $twin]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / $block(utilization)}]
set core_height [expr {sqrt($core_area / $block(aspect))}]
set rows [expr {int(round($core_height / $kit(row_height)))}]
set sites [expr {int(round($core_area / ($rows * $kit(row_height)) / $kit(site_width)))}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %d rows x %d sites" \
  $cell_area $macro_area $rows $sites]

# The outline is frozen, so a later netlist keeps the core that the
# utilization gave at the freeze
if {[info exists block(core_rows)]} {
  puts [format "floorplan: outline frozen at %d rows x %d sites" $block(core_rows) $block(core_sites)]
  set rows $block(core_rows)
  set sites $block(core_sites)
}

initialize_floorplan -site $kit(site) -rows $rows -sites $sites -core_space $block(core_space)
kit_make_tracks
set_routing_layers -signal $block(signal_layers) -clock $block(signal_layers)

set block_db [ord::get_db_block]
set core [$block_db getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]

# Delay-line SRAMs
# Channel 0 goes against the north edge and channel 1 against the south edge,
# both in the western corner next to the link FIFO. Pins face the core.
set lines {}
foreach inst [$block_db getInsts] {
  if {[[$inst getMaster] getName] eq $block(delay_line)} {
    lappend lines [list [$inst getName] $inst]
  }
}
set lines [lsort -index 0 $lines]
if {[llength $lines] != 2} {
  error "expected two $block(delay_line) instances, found [llength $lines]"
}
set north [lindex $lines 0 1]
set south [lindex $lines 1 1]
set line_height [expr {double([[$north getMaster] getHeight]) / $dbu}]
set line_width [expr {double([[$north getMaster] getWidth]) / $dbu}]

place_macro -macro_name [$north getName] -orientation R0 \
  -location [list $core_lx [expr {$core_uy - $line_height}]]
place_macro -macro_name [$south getName] -orientation MX \
  -location [list $core_lx $core_ly]
foreach inst [list $north $south] {
  $inst setPlacementStatus FIRM
}

# Keep-outs
cut_rows -halo_width_x $block(halo_x) -halo_width_y $block(halo_y)

# Pins
# Link pins stay in the west edge's band between the macros, whose Metal3
# obstructions would block a pin beside them. The lane outputs take a narrower
# band in the middle of the east edge, so that at the top each partition's
# lanes run east between the coefficient and capture macros.
set band_low [expr {$core_ly + $line_height + $block(halo_y)}]
set band_high [expr {$core_uy - $line_height - $block(halo_y)}]
lassign $block(lane_band) lane_low lane_high
set west_ports [get_ports $block(west_pins)]
set lane_ports [get_ports $block(lane_pins)]
set clock_port [get_ports $block(clock_pin)]
set scan_ports [get_ports $block(scan_pins)]
set east_ports {}
foreach port [get_ports *] {
  if {[lsearch -exact [concat $west_ports $lane_ports $clock_port $scan_ports] $port] < 0} {
    lappend east_ports $port
  }
}

# core_clk sits at the middle of the east edge, where the top's spine branches
# to each partition at the same height
set die [$block_db getDieArea]
set die_ux [expr {double([$die xMax]) / $dbu}]
set middle [expr {round(($core_ly + $core_uy) / 2 / $kit(row_height) * 9) * $kit(row_height) / 9}]
place_pin -pin_name $block(clock_pin) -layer $block(pin_layer) -location [list $die_ux $middle] \
  -pin_size {0.72 0.20} -force_to_die_boundary
set_io_pin_constraint -pin_names $west_ports -region left:$band_low-$band_high
set_io_pin_constraint -pin_names $lane_ports -region right:$lane_low-$lane_high
lassign $block(scan_band) scan_low scan_high
set_io_pin_constraint -pin_names $scan_ports -region right:$scan_low-$scan_high
set_io_pin_constraint -pin_names $east_ports -region right:*
place_pins -hor_layers $block(pin_layer) -ver_layers Metal2 -corner_avoidance 10
