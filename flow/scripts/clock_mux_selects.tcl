# Clock mux selects
# test_mode reaches the top's clock muxes through the fanout tree that
# repair builds for it, which left the ring clock mux's select with a 1.63 ns
# edge at the slow corner. The select is constant in every mode, but the
# sign-off timer takes the largest slew of all arcs into a pin, that of the
# select too: the ring clock left the mux with 0.107 ns instead of the
# 0.080 ns that its own input gives, and the next stage read 14 ps slower
# there than in the layout tool and in the level's timing model. Each clock
# mux (the cell inside a clock_mux wrapper) therefore gets its own buffer on
# its select, placed at the mux, so that the select's edge is sharp.
set db_block [ord::get_db_block]
set select_buffers 0
foreach inst [$db_block getInsts] {
  if {![string match *clock_mux.u_cell [$inst getName]]} {
    continue
  }
  set select [$inst findITerm S]
  if {$select eq "NULL" || [$select getNet] eq "NULL"} {
    error "clock mux [$inst getName] has no connected select"
  }
  set box [$inst getBBox]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set buffer [insert_buffer -buffer_cell $block(select_buffer) \
    -load_pins [list [$inst getName]/S] \
    -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]] \
    -buffer_name select_buffer -net_name select_buffered]
  set_dont_touch $buffer
  incr select_buffers
}
puts "clock mux selects: $select_buffers buffered"
