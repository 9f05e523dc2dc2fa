# Picture of part of a changed layout, with the nets and spares of the change
# highlighted and the other signal wires hidden

set def_file $::env(PICTURE_DEF)
set png_file $::env(PICTURE_PNG)
source flow/lib/kit.tcl
source flow/$::env(FLOW_BLOCK)/setup.tcl

read_lef $kit(tech_lef)
read_lef $kit(cell_lef)
foreach master $block(macros) {
  read_lef [kit_macro_lef $master]
}
foreach part $block(partitions) {
  read_lef [kit_partition_lef $part]
}
read_def $def_file
source $::env(PICTURE_NETS)

set block_db [ord::get_db_block]
set nets 0
foreach name [lsort -unique [concat $eco(gained) $eco(lost)]] {
  set net [$block_db findNet $name]
  if {$net eq "NULL"} {
    error "picture: no net $name in $def_file"
  }
  if {[$net getWire] ne "NULL"} {
    gui::highlight_net $name 0
    incr nets
  }
}
foreach name $eco(used) {
  gui::highlight_inst $name 1
}
puts "picture: $nets nets and [llength $eco(used)] spares highlighted"

gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false
save_image -area $::env(PICTURE_AREA) -width 1000 $png_file
