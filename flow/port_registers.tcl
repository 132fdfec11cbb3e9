# Port registers: the capture registers of the timing checks on paths from the inputs, and the registers
# that start the paths to outputs with an output delay, with no register between. Clock gates and macros
# are no sinks and drop out.
proc port_registers {ports} {
  set inputs {}
  set outputs {}
  foreach port $ports {
    if {[sta::is_clock_src $port]} continue
    if {[sta::pin_direction $port] eq "input"} {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
  set found {}
  if {[llength $inputs]} {
    foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000000] {
      if {[$end is_path_delay] || !([$end is_check] || [$end is_latch_check])} continue
      dict set found [[$end target_clk_path] pin] 1
    }
  }
  set timed {}
  if {[llength $outputs]} {
    foreach end [find_timing_paths -to $outputs -path_delay max -group_path_count 100000000] {
      if {[$end is_output_delay]} {
        lappend timed [$end pin]
      }
    }
  }
  if {[llength $timed]} {
    foreach pin [get_fanin -to $timed -flat -startpoints_only] {
      dict set found $pin 1
    }
  }
  return [dict keys $found]
}
