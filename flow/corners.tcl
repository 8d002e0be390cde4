# slow and fast corners, each with the memory's typical view
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}

proc report_corners {stage} {
  set summary [open $::reports/$stage.summary.txt w]
  foreach scene [sta::scenes] {
    set corner [$scene name]
    puts $summary "wns_${corner}_ps [format %.1f [expr {[sta::worst_slack_scene $scene max] * 1e12}]]"
    puts $summary "tns_${corner}_ps [format %.1f [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}]]"
    puts $summary "hold_${corner}_ps [format %.1f [expr {[sta::worst_slack_scene $scene min] * 1e12}]]"
    puts $summary "hold_tns_${corner}_ps [format %.1f [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]"
  }
  close $summary
  foreach corner {slow fast} {
    report_checks -path_delay max -corner $corner -group_path_count 10 -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 > $::reports/${stage}_$corner.setup.rpt
    report_checks -path_delay min -corner $corner -group_path_count 10 -format full_clock_expanded \
      -digits 1 > $::reports/${stage}_$corner.hold.rpt
    report_clock_skew -corner $corner -digits 1 > $::reports/${stage}_$corner.skew.rpt
    report_clock_skew -hold -corner $corner -digits 1 >> $::reports/${stage}_$corner.skew.rpt
    report_clock_latency -corner $corner -digits 1 >> $::reports/${stage}_$corner.skew.rpt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::reports/$stage.electrical.rpt
  utl::report "[join [split [string trim [read [set file [open $::reports/$stage.summary.txt]]]] \n] {, }]"
  close $file
}
