source eco/settings.tcl
source flow/kit.tcl
source eco/edit.tcl
set spef $eco_dir/setup.spef
read_db $eco_dir/setup.odb
source eco/rc.tcl
source eco/parasitics.tcl
set_dont_use $eco_dont_use
set summary [open $report_dir/hold.txt w]

report_step before min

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
  report_step "hold repair" min
}

# slew and capacitance
repair_slew_capacitance hold min
report_step after min
close $summary
route_changed hold
write_db $eco_dir/repaired.odb
