# Pin drivers and loads, as at the top's ports

set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {core_clk link_clk ring_clk}]
set inputs [get_ports {link_data* link_valid core_rst_n step_arm load_* mbist_en mbist_port mbist_write mbist_read mbist_addr* mbist_data* mbist_compare mbist_expect mbist_clear ring_rst_n ring_in_* scan_en scan_in*}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $inputs
set_load 0.020 [all_outputs]
