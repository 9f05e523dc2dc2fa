# Port arcs compared between the block's timing model and its full netlist

# Clocks at the ports with no uncertainty, so that a slack is the arc alone
create_clock -name core_clk -period 7.52 [get_ports core_clk]
create_clock -name link0_clk -period 7.52 [get_ports link0_clk]
create_clock -name link3_clk -period 7.52 [get_ports link3_clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
create_clock -name tck -period 40.0 [get_ports tck]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads as the block's own constraints give them
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {core_clk link0_clk link3_clk ring_clk tck}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {link0_data[0] link3_data[23] ring_in_data[0] tdi}]
set_load 0.020 [get_ports {out_data[0] out_data[95] out_valid step_fire ring_out_data[0] tdo}]

# Inputs launched at the clock edge at the port, outputs strobed at the next
set_input_delay 0.0 -clock link0_clk [get_ports {link0_data[0]}]
set_input_delay 0.0 -clock link3_clk [get_ports {link3_data[23]}]
set_input_delay 0.0 -clock ring_clk [get_ports {ring_in_data[0]}]
set_input_delay 0.0 -clock tck [get_ports tdi]
set_output_delay 0.0 -clock core_clk [get_ports {out_data[0] out_data[95] out_valid step_fire}]
set_output_delay 0.0 -clock ring_clk [get_ports {ring_out_data[0]}]
set_output_delay 0.0 -clock tck [get_ports tdo]
