source eco/settings.tcl
source flow/kit.tcl
source eco/edit.tcl
set spef $eco_dir/setup.spef
read_db $eco_dir/setup.odb
source eco/rc.tcl
source eco/parasitics.tcl
set_dont_use $eco_dont_use
set summary [open $report_dir/hold.txt w]

proc report_hold {step} {
  set line [format "%s: hold wns %.1f tns %.1f, setup wns %.1f at %s" $step \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]] \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] $::corner]
  puts $::summary $line
  puts $line
}
report_hold before

# Hold buffers change nets, so they come only where hold fails. This session holds the fast corner alone,
# and the timing of both corners afterwards shows what the buffers cost setup at SS.
if {[sta::worst_slack_cmd min] < 0} {
  start_edits
  for {set call 0} {$call < $eco_hold_calls} {incr call} {
    if {[catch {repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $route_hold_buffers \
      -max_passes $route_hold_passes} message]} {
      puts "hold repair stopped: $message"
    }
    legalize
    if {[sta::worst_slack_cmd min] >= 0} break
  }
  report_hold "hold repair"
}

# slew and capacitance
set violations 0
foreach option {-max_slew -max_capacitance} {
  report_check_types $option -violators > $report_dir/hold$option.rpt
  set stream [open $report_dir/hold$option.rpt]
  incr violations [regexp -all {VIOLATED} [read $stream]]
  close $stream
}
puts $summary "slew and capacitance violations at $corner: $violations"
if {$violations} {
  start_edits
  est::set_parasitics_src placement
  repair_design -slew_margin $repair_slew_margin
  legalize
  report_hold "slew and capacitance"
}
report_hold after
close $summary
route_changed hold
write_db $eco_dir/repaired.odb
