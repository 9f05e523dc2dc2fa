# Picture of part of a layout with a list of cells highlighted
# The ECO record shows its new cells among the 1.0 cells with it.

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

# Cell list, one line a cell: kind, name, master
set block_db [ord::get_db_block]
set highlighted 0
foreach line [split [string trim [read [open $::env(PICTURE_CELLS)]]] \n] {
  lassign [split $line \t] kind name
  if {$kind ne "added"} {
    continue
  }
  if {[$block_db findInst $name] == "NULL"} {
    error "picture: no cell $name in $def_file"
  }
  gui::highlight_inst $name 0
  incr highlighted
}
puts "picture: $highlighted cells highlighted"

save_image -area $::env(PICTURE_AREA) -width 900 $png_file
