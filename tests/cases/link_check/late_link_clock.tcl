# Link clock 3 ns late at the capture registers, as from a deep clock tree
foreach corner {slow fast} {
  set_assigned_delay -cell -scene $corner -from [get_pins u_link_clock_mux.u_cell/A0] -to [get_pins u_link_clock_mux.u_cell/X] 3.0
}
