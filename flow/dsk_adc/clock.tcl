# dsk_adc clock trees

# Trunk rule, twice the minimum width and spacing on Metal2 to Metal5
create_ndr -name $block(trunk_rule) -width [list Metal2:Metal5 $block(trunk_width)] \
  -spacing {Metal2:Metal5 *2}

# Trees
# Each clock gets its own tree below its test mux. The tree builder's own
# rule is turned off, because timing repair after the tree can stop on it,
# and the trunk rule is given by hand below. Leaves drive at most eight pins,
# the kit's fanout limit, and skew is bounded so that it is not spent on
# timing.
set_dont_use $kit(dont_use)
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $block(clock_fanout) -max_skew $block(clock_skew) \
  -apply_ndr none
estimate_parasitics -placement
set_propagated_clock [all_clocks]

source flow/scripts/macro_clocks.tcl
source flow/scripts/link_clocks.tcl
source flow/scripts/clock_trunks.tcl
