# Final stage: clock trunk tapers, then the final database, DEF, netlist
# and parasitics
# The router keeps what it learnt in a session: on the top, the four link
# clocks and six leaf nets into partition clock pins came out of the route
# and of the ECO round's route with their rule given up over the pin's whole
# gcell (4.8 um past the pin), and again when routed alone in that session.
# Routed alone in a new session, they kept the rule to within 2.4 um of the
# pin. So this stage opens the ECO round's database afresh.

source flow/lib/stage.tcl
stage_open_modes 5_eco {stage_read_spef 5_route}
set_dont_use $kit(dont_use)
source flow/scripts/timing_reports.tcl

source flow/scripts/trunk_tapers.tcl
set loose [loose_taper_nets $taper_reach]
puts "trunk tapers: [llength $loose] nets tapered beyond pin access after the ECO round"
# Nothing moves, so decaps and fill stay in place
if {[llength $loose]} {
  stage_route_settings
  reroute_loose_tapers $taper_reach [stage_report final_taper_drc.rpt]
}
set left [loose_taper_nets $taper_reach]
puts "trunk tapers: [llength $left] nets still tapered beyond pin access"

stage_save 6_final
write_def $flow(build)/final.def
write_verilog $flow(build)/final.v

stage_write_spef final
stage_read_spef final
timing_reports final
check_antennas -report_file [stage_report final_antenna.rpt]
detailed_route -check_only -output_drc [stage_report final_drc.rpt]
