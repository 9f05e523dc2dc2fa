# Port drivers and loads

set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {core_clk link*_clk ring_clk tck}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {link*_data* link*_valid core_rst_n ring_rst_n ring_in_* tms tdi trst_n scan_en scan_in*}]
set_load 0.020 [all_outputs]
