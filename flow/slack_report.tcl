# worst setup slack and tns, worst hold at each corner, and slew violators, after one step of a stage
proc report_slack {stage step} {
  puts "slack $step $stage"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  foreach corner [list $::setup_corner $::hold_corner] {
    set worst [lmap path [find_timing_paths -scenes $corner -path_delay min -group_path_count 1] {$path slack}]
    puts [format "%s hold %.1f ps" $corner [sta::time_sta_ui [tcl::mathfunc::min {*}$worst]]]
  }
  set report $::report_dir/$stage.$step.slew.rpt
  report_check_types -max_slew -violators > $report
  set stream [open $report]
  puts "slew violations: [regexp -all {VIOLATED} [read $stream]]"
  close $stream
}
