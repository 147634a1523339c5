# slack and limits of the extracted layout, corner by corner

set report [open $::env(REPORTS_DIR)/6_corners.rpt w]
foreach scene [sta::scenes] {
  set values {}
  foreach kind {max min} {
    lappend values [expr {[sta::worst_slack_scene $scene $kind] * 1e9}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene $kind] * 1e9}]
  }
  set line [format "%-5s setup WNS %8.3f ns TNS %10.3f ns   hold WNS %8.3f ns TNS %10.3f ns" [$scene name] {*}$values]
  puts $line
  puts $report $line
}
close $report

report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/6_limits.rpt
foreach corner [sta::scenes] {
  report_checks -path_delay max -corner [$corner name] -format full_clock_expanded -fields {slew cap fanout} \
    -digits 3 >> $::env(REPORTS_DIR)/6_paths.rpt
  report_checks -path_delay min -corner [$corner name] -format full_clock_expanded -digits 3 \
    >> $::env(REPORTS_DIR)/6_paths.rpt
}
