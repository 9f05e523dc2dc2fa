# Synthesis of one level: gatesyn tools/synth.tcl KEY VALUE ...
# Keys: top sdc sdc_dir out stages threads lef libs files (lists are space separated)
array set arg $argv

set_thread_count $arg(threads)

# Libraries
# The standard cells come first because the first library sets the time unit.
foreach lib $arg(libs) {
  read_liberty $lib
}
read_lef $arg(lef)

# Scan flops stay out of the mapping, so that every flop that synthesis makes
# can be swapped for its scan twin after the floorplan.
set_dont_use {
  sg13g2_sdfrbp_* sg13g2_sdfrbpq_* sg13g2_sdfbbp_*
  sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2
  sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# Register names must pair with the RTL for sign-off and equivalence
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $arg(top) {*}$arg(files)
read_sdc -read_dir $arg(sdc_dir) $arg(sdc)

synthesize -stages $arg(stages)

report_results > $arg(out).results.rpt
report_cell_usage -flat > $arg(out).cells.rpt
report_checks -path_count 5 > $arg(out).timing.rpt
write_netlist $arg(out)
