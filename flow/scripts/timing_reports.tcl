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

# Decap count and area of a stage, by master
proc decap_report {stage} {
  global kit
  set db_block [ord::get_db_block]
  set dbu [$db_block getDbUnitsPerMicron]
  set counts {}
  foreach master $kit(decap_cells) {
    dict set counts $master 0
  }
  foreach inst [$db_block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $counts $master]} {
      dict incr counts $master
    }
  }

  set core [$db_block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set report [open [stage_report ${stage}_decap.rpt] w]
  puts $report [format "%-16s %8s %12s" master count area_um2]
  set total_count 0
  set total_area 0.0
  dict for {name count} $counts {
    set master [[ord::get_db] findMaster $name]
    set area [expr {$count * double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    puts $report [format "%-16s %8d %12.1f" $name $count $area]
    incr total_count $count
    set total_area [expr {$total_area + $area}]
  }
  puts $report [format "%-16s %8d %12.1f" total $total_count $total_area]
  puts $report [format "%.1f%% of the core area (%.1f um2)" [expr {100.0 * $total_area / $core_area}] $core_area]
  close $report
  puts "$stage: $total_count decaps, [format %.1f $total_area] um2"
}
