source eco/settings.tcl
source flow/kit.tcl
source eco/edit.tcl
set spef $eco_dir/replaced.spef
read_db $eco_dir/replaced.odb
source eco/rc.tcl
source eco/parasitics.tcl
set_dont_use $eco_dont_use
set block [ord::get_db_block]
set summary [open $report_dir/setup.txt w]

report_step before max

# threshold-voltage swap

set swap_margin $eco_setup_margin
set swap_limit $eco_swap_limit
set swap_dont_use $eco_dont_use
set swap_summary $summary
source flow/vt_swap.tcl
proc report_round {round} {
  report_step "swap round $round" max
}
swap_rounds 4 report_round
set counts {}
dict for {name old} $swaps {
  regexp {_([A-Z]+)$} $old -> from
  regexp {_([A-Z]+)$} [[[$block findInst $name] getMaster] getName] -> to
  dict incr counts "$from to $to"
}
dict for {key count} $counts {
  puts $summary "swapped $key: $count"
}
puts $summary "swapped cells: [dict size $swaps]"

# sizing, only where the swap leaves a violation, since it moves cells and their nets must be routed again
if {[sta::worst_slack_cmd max] < 0} {
  start_edits
  repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -max_passes $eco_setup_passes \
    -sequence sizeup -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal
  legalize
  report_step sizing max
}

# slew and capacitance
repair_slew_capacitance setup max

set cells 0
set slvt 0
foreach inst [$block getInsts] {
  if {[physical $inst]} continue
  incr cells
  if {[string match *_SL [[$inst getMaster] getName]]} {
    incr slvt
  }
}
set share [expr {double($slvt) / $cells}]
puts $summary [format "slvt %d of %d instances %.2f%%" $slvt $cells [expr {100 * $share}]]
if {$share >= $eco_slvt_limit} {
  error [format "slvt share %.1f%% is over the limit of %.0f%%" [expr {100 * $share}] [expr {100 * $eco_slvt_limit}]]
}
report_step after max
close $summary
route_changed setup
write_db $eco_dir/setup.odb
