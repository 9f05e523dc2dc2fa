# Layout picture from a DEF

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

set width 1600
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}
save_image -width $width $png_file
