# Congestion of a placed level: global route with the level's own capacity
# settings, written as the viewer's routing-congestion heat map (CSV, percent
# of capacity per gcell). Run with the viewer (-gui), which alone fills the
# heat map.

set def_file $::env(PICTURE_DEF)
set csv_file $::env(HEATMAP_CSV)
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

set_routing_layers -signal $block(signal_layers) -clock $block(signal_layers)
foreach {layers adjustment} $block(route_adjustment) {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -allow_congestion -congestion_report_file [file rootname $csv_file].rpt
gui::dump_heatmap Routing $csv_file
