# Setup repair by threshold-voltage swaps alone, which keep every footprint and every wire. The caller sets
# swap_margin, swap_limit, swap_dont_use and swap_summary (a channel for one line a swap).

# the next faster threshold voltage that the loaded Liberty and the don't-use list allow
proc faster {inst} {
  if {![regexp {^(.*)_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] -> base vt]} {
    return ""
  }
  set name ${base}_ASAP7_75t_[dict get {R L L SL} $vt]
  foreach pattern $::swap_dont_use {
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
  while {$slack < $::swap_margin && [dict size $::swaps] < $::swap_limit} {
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
      if {$gain < 0.1 || $slack >= $::swap_margin} break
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
      puts $::swap_summary [format "swap %s %s to %s, endpoint %s %.1f to %.1f" $name [$master getName] \
        [[$inst getMaster] getName] [get_full_name $pin] $slack $now]
      set slack $now
      incr committed
    }
    if {$committed == 0} break
  }
  return $slack
}

# rounds over the endpoints under the margin, each followed by the caller's report of the round
proc swap_rounds {rounds report} {
  for {set round 1} {$round <= $rounds} {incr round} {
    set pins [lmap path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
      -sort_by_slack -slack_max $::swap_margin] {$path pin}]
    if {[llength $pins] == 0} break
    puts "swap round $round: [llength $pins] endpoints under the margin"
    set before [dict size $::swaps]
    foreach pin $pins {
      repair_endpoint $pin
    }
    {*}$report $round
    if {[dict size $::swaps] == $before} break
  }
}
