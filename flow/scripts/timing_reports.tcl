# Timing reports of a stage, each mode and corner

proc timing_reports {stage} {
  global flow
  set summary [open [stage_report ${stage}_slack.rpt] w]
  foreach scene $flow(scenes) {
    puts $summary [format "%-11s setup %8s  hold %8s  tns %s" $scene \
      [worst_slack -max -scene $scene] [worst_slack -min -scene $scene] [total_negative_slack -max -scene $scene]]
  }
  close $summary
  report_checks -path_delay max -scenes func_slow -group_path_count 5 \
    -fields {slew capacitance fanout} > [stage_report ${stage}_max.rpt]
  report_checks -path_delay min -scenes {func_fast link_fast shift_fast} -group_path_count 5 \
    > [stage_report ${stage}_min.rpt]
  report_clock_latency -scenes func_slow > [stage_report ${stage}_clock.rpt]
  report_clock_latency -scenes shift_slow >> [stage_report ${stage}_clock.rpt]
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > [stage_report ${stage}_limits.rpt]
  report_design_area > [stage_report ${stage}_area.rpt]
}
