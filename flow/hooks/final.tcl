# slack and limits of the extracted layout, corner by corner

# Sign-off times each corner at its own extreme of RC, with every capacitance of the extraction scaled by the
# corner's factor in CIERZO_RC_SCALES. The flow has read its nominal extraction for all corners, so each
# corner reads it again here from a copy whose capacitance unit carries that factor.
set spef $::env(RESULTS_DIR)/6_final.spef
set unit [exec grep -m 1 {^\*C_UNIT} $spef]
if {$unit ne "*C_UNIT 1 PF"} { utl::error FLW 81 "$spef gives its capacitance as '$unit', not in 1 PF" }
foreach scene [sta::scenes] {
  set corner [$scene name]
  if {![dict exists $::env(CIERZO_RC_SCALES) $corner]} {
    utl::error FLW 82 "corner $corner has no capacitance factor in CIERZO_RC_SCALES"
  }
  set scale [dict get $::env(CIERZO_RC_SCALES) $corner]
  set copy $::env(RESULTS_DIR)/6_final_$corner.spef
  exec sed "0,/^\\*C_UNIT 1 PF\$/s//*C_UNIT $scale PF/" $spef > $copy
  read_spef -corner $corner $copy
  puts "extraction of $corner: capacitance times $scale"
}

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
