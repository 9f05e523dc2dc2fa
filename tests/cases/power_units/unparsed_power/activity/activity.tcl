set "::so::activity(core_clk)" {3.2e+08 0.5}
set "::so::activity(link_clk)" {3.2e+08 0.5}
set "::so::activity(ring_clk)" {5e+07 0.5}
set "::so::activity(link_valid)" {1.6e+08 0.5}
set "::so::activity(u_link_fifo.running\$_DFF_PN0_.CLK)" {3.2e+08 0.5}
set "::so::activity(u_link_fifo.running\$_DFF_PN0_.D)" {1.6e+08 0.5}
set "::so::activity(u_link_fifo.running\$_DFF_PN0_.Q)" {1.6e+08 0.5}
set "::so::activity(u_link_fifo.running\$_DFF_PN0_.RESET_B)" {0 1}
set "::so::activity(u_link_fifo.running\$_DFF_PN0_.SCD)" {0 0}
set "::so::activity(u_link_fifo.running\$_DFF_PN0_.SCE)" {0 0}
set "::so::activity(g_channel\[0\].u_fir.flags\[0\]\[0\]\$_DFF_PN0_.CLK)" {3.2e+08 0.5}
set "::so::activity(g_channel\[0\].u_fir.flags\[0\]\[0\]\$_DFF_PN0_.D)" {0 0}
set "::so::activity(g_channel\[0\].u_fir.flags\[0\]\[0\]\$_DFF_PN0_.Q)" {0 0}
set "::so::activity(g_channel\[0\].u_fir.flags\[0\]\[0\]\$_DFF_PN0_.RESET_B)" {0 1}
set "::so::activity(g_channel\[0\].u_fir.flags\[0\]\[0\]\$_DFF_PN0_.SCD)" {0 0}
set "::so::activity(g_channel\[0\].u_fir.flags\[0\]\[0\]\$_DFF_PN0_.SCE)" {0 0}
set "::so::activity(out_valid\$_DFF_PN0_.CLK)" {3.2e+08 0.5}
set "::so::activity(out_valid\$_DFF_PN0_.D)" {0 0}
set "::so::activity(out_valid\$_DFF_PN0_.Q)" {0 0}
set "::so::activity(out_valid\$_DFF_PN0_.RESET_B)" {0 1}
set "::so::activity(out_valid\$_DFF_PN0_.SCD)" {0 0}
set "::so::activity(out_valid\$_DFF_PN0_.SCE)" {0 0}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {
    foreach object $objects {
        set name [string map {\\ {} / .} [get_full_name $object]]
        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }
    }
}
