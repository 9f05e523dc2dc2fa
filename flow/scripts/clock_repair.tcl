# Repair after the clock tree, in every mode at both corners

source flow/lib/stage.tcl
stage_open_modes 4_1_tree {estimate_parasitics -placement}
set_dont_use $kit(dont_use)
source flow/scripts/hold_margins.tcl
source flow/scripts/timing_reports.tcl

# Sign-off wants a buffer between every switching port and the logic. The
# port registers drive the outputs directly, and the first scan flop of a
# chain takes its scan input straight from the pin.
buffer_ports {*}$block(port_buffers)

# Timing repair may rebuffer a port's own net and move loads onto it, which
# undoes the port buffer (scan_en once reached a scan flop directly that
# way), so the nets between the ports and their buffers are left alone.
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && ![$net isSpecial]} {
    set_dont_touch [get_nets [$net getName]]
  }
}
repair_design -case_ports
repair_timing -setup -setup_margin $block(setup_margin)
repair_timing -hold -hold_margin $block(hold_margin)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
timing_reports cts

stage_save 4_cts
