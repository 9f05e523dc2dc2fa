# Clock tree stage: the block's own trees and the trunk rule

source flow/lib/stage.tcl
stage_open 3_place

source flow/$flow(block)/clock.tcl

report_clock_latency > [stage_report tree_latency.rpt]
report_clock_skew >> [stage_report tree_latency.rpt]
stage_save 4_1_tree
