# The same port arcs through the block's full netlist and parasitics, as sign-off times it
# sta -no_init -exit scripts/handoff_read_arcs.tcl, with HANDOFF, CORNER, DERATE (0 or 1), REPORT and
# ABSTRACT_REPORT (the abstract read's report at that corner) set

proc fail {message} {
  puts "FAIL handoff_read_arcs: $message"
  exit 1
}

foreach name {HANDOFF CORNER DERATE REPORT ABSTRACT_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set handoff $::env(HANDOFF)
set corner $::env(CORNER)
# A model that reads more slack than the netlist could hide a miss at the
# level above, so optimism is held to 10 ps. One that reads less only costs
# margin, and the model's clock-to-output arcs leave out the derate of the
# clock path, so pessimism may reach 20 ps.
set optimism 0.010
set pessimism 0.020
source flow/lib/kit.tcl
source flow/angara_dsk/setup.tcl

# Arcs of the timing model
set model [dict create]
set stream [open $::env(ABSTRACT_REPORT)]
while {[gets $stream line] >= 0} {
  if {[regexp {^ARC (\S+) (max|min) (\S+)$} $line -> pin delay slack]} {
    dict set model "$pin $delay" $slack
  }
}
close $stream
if {[dict size $model] == 0} {
  fail "no arcs in $::env(ABSTRACT_REPORT)"
}

# Full netlist of the top, its partitions by their timing views
if {[catch {
  foreach lib [kit_corner_libs $block(macros) $corner] {
    read_liberty $lib
  }
  read_liberty [expr {[info exists ::env(FLOW_PARTITION_BUILD)] ? $::env(FLOW_PARTITION_BUILD) : "build/dsk_adc"}]/dsk_adc_$corner.lib
  read_verilog [expr {[info exists ::env(TOP_BUILD)] ? $::env(TOP_BUILD) : "build/angara_dsk"}]/final.v
  link_design angara_dsk
  read_spef $handoff/angara_dsk_$corner.spef
} message]} {
  fail "cannot read the netlist: $message"
}
read_sdc scripts/handoff_arcs.sdc
set_propagated_clock [all_clocks]
if {$::env(DERATE)} {
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
}

set report [open $::env(REPORT) w]
puts $report "# port arcs at $corner, model against the full netlist (derate $::env(DERATE)), slack in ns"
puts $report [format "%-18s %-4s %9s %9s %8s" port check model netlist diff]
set worst_over 0.0
set worst_under 0.0
dict for {key model_slack} $model {
  lassign $key pin delay
  set ends [find_timing_paths -through [get_ports $pin] -path_delay $delay]
  if {[llength $ends] == 0} {
    fail "no $delay path through $pin"
  }
  set slack [sta::time_sta_ui [[lindex $ends 0] slack]]
  set diff [expr {$model_slack - $slack}]
  set worst_over [expr {max($worst_over, $diff)}]
  set worst_under [expr {max($worst_under, -$diff)}]
  puts $report [format "%-18s %-4s %9.4f %9.4f %8.4f" $pin $delay $model_slack $slack $diff]
}
puts $report [format "model at most %.4f ns optimistic (allowed %.3f) and %.4f ns pessimistic (allowed %.3f)" \
  $worst_over $optimism $worst_under $pessimism]
close $report
if {$worst_over > $optimism || $worst_under > $pessimism} {
  fail [format "model and netlist differ by %+.4f / -%.4f ns at %s, see %s" $worst_over $worst_under $corner $::env(REPORT)]
}
puts [format "PASS handoff_read_arcs: %s, model at most %.4f ns optimistic and %.4f ns pessimistic" \
  $corner $worst_over $worst_under]
