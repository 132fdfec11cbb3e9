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

# the next faster threshold voltage that the release and the don't-use list allow
proc faster {inst} {
  if {![regexp {^(.*)_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] -> base vt]} {
    return ""
  }
  set name ${base}_ASAP7_75t_[dict get {R L L SL} $vt]
  foreach pattern $::eco_dont_use {
    if {[string match $pattern $name]} {
      return ""
    }
  }
  if {[get_lib_cells -quiet */$name] eq ""} {
    return ""
  }
  return [[ord::get_db] findMaster $name]
}

proc endpoint_slack {pin} {
  sta::time_sta_ui [[lindex [find_timing_paths -path_delay max -to $pin -group_path_count 1] 0] slack]
}

# cells that drive a pin of the endpoint's worst path, from the endpoint back to the launching register; the
# clock tree behind it stays as built
proc path_cells {pin} {
  set path [[lindex [find_timing_paths -path_delay max -to $pin -group_path_count 1] 0] path]
  set start [[$path start_path] pin]
  set cells {}
  foreach point [$path pins] {
    if {![get_property $point is_port] && [get_property $point direction] eq "output"} {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $point]]
      if {[faster $inst] ne ""} {
        lappend cells $inst
      }
    }
    if {$point eq $start} break
  }
  return $cells
}

# Each cell of the endpoint's worst path is tried one step faster and put back; the cells are then swapped
# in the order of their gain while the endpoint stays under the margin, and a swap that worsens the
# design's worst slack is undone.
set swaps {}
proc repair_endpoint {pin} {
  set slack [endpoint_slack $pin]
  while {$slack < $::eco_setup_margin && [dict size $::swaps] < $::eco_swap_limit} {
    set trials {}
    foreach inst [path_cells $pin] {
      set master [$inst getMaster]
      $inst swapMaster [faster $inst]
      lappend trials [list [expr {[endpoint_slack $pin] - $slack}] $inst]
      $inst swapMaster $master
    }
    set committed 0
    foreach trial [lsort -real -decreasing -index 0 $trials] {
      lassign $trial gain inst
      if {$gain < 0.1 || $slack >= $::eco_setup_margin} break
      set master [$inst getMaster]
      set worst [sta::worst_slack_cmd max]
      $inst swapMaster [faster $inst]
      set now [endpoint_slack $pin]
      if {$now <= $slack || [sta::worst_slack_cmd max] < $worst} {
        $inst swapMaster $master
        continue
      }
      set name [$inst getName]
      if {![dict exists $::swaps $name]} {
        dict set ::swaps $name [$master getName]
      }
      puts $::summary [format "swap %s %s to %s, endpoint %s %.1f to %.1f" $name [$master getName] \
        [[$inst getMaster] getName] [get_full_name $pin] $slack $now]
      set slack $now
      incr committed
    }
    if {$committed == 0} break
  }
  return $slack
}

for {set round 1} {$round <= 4} {incr round} {
  set pins [lmap path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack \
    -slack_max $eco_setup_margin] {$path pin}]
  if {[llength $pins] == 0} break
  puts "swap round $round: [llength $pins] endpoints under the margin"
  set before [dict size $swaps]
  foreach pin $pins {
    repair_endpoint $pin
  }
  report_step "swap round $round" max
  if {[dict size $swaps] == $before} break
}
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
