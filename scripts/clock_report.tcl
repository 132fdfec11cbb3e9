source flow/settings.tcl
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
}
source flow/kit.tcl

read_db $::env(CLOCK_REPORT_ODB)
source flow/rc.tcl
set spef $::env(CLOCK_REPORT_SPEF)

# The kit has one set of extraction rules, so one SPEF serves both corners and both modes. It is written in
# a session of its own, which the timing sessions then read.
if {[info exists ::env(CLOCK_REPORT_EXTRACT)]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  exit
}

set corner $::env(CORNER)
set mode $::env(MODE)
set sdc [dict get [list func $sdc_func shift $sdc_shift] $mode]
if {[info exists ::env(CLOCK_REPORT_SDC)] && $::env(CLOCK_REPORT_SDC) ne ""} {
  set sdc $::env(CLOCK_REPORT_SDC)
}

# The kit's clock gates give only their fall arcs a condition on SE. With SE held at 1, as in scan shift,
# this timer then drops the unconditional arc and every rise through the gate, so that no gated register
# has a rising clock edge. SE of every gate is left unknown instead (STA-1521 for each), which keeps both
# edges and leaves the rise delay as it is. The SDC then finds the mean clock arrival on the whole tree.
set gate_test_pins {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"]] {
  if {[get_property $pin lib_pin_name] eq "SE"} {
    lappend gate_test_pins $pin
  }
}
if {[llength $gate_test_pins]} {
  set_logic_dc $gate_test_pins
}

# The port budgets in the SDC refer to the register nearest the mean clock arrival, so the parasitics are
# loaded before it is read, as in the repair stage and in sign-off. The SPEF is read again for the port
# loads that the SDC sets.
read_spef -corner $corner $spef
set ::clock_tree_built 1
read_sdc $sdc
read_spef -corner $corner $spef
set_propagated_clock [all_clocks]

set clock_names {clk hclk}
foreach name $clock_names {
  if {[sta::find_clock $name] eq "NULL"} {
    error "mode $mode defines no clock $name ($sdc)"
  }
}
set clock_of {}
foreach clock [all_clocks] {
  foreach source [$clock sources] {
    dict set clock_of $source [get_name $clock]
  }
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# early and late insertion delay, in ps, of each clock that reaches a clock pin on one transition
proc insertion {pin transition} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator $transition $side]
    while {[$paths has_next]} {
      set path [$paths next]
      set source [$path start_path]
      if {![dict exists $::clock_of [$source pin]]} continue
      set clock [dict get $::clock_of [$source pin]]
      set delay [sta::time_sta_ui [expr {[$path arrival] - [$source arrival]}]]
      if {![dict exists $found $clock $side]} {
        dict set found $clock $side $delay
      } else {
        dict set found $clock $side [tcl::mathfunc::$side $delay [dict get $found $clock $side]]
      }
    }
    $paths finish
  }
  dict for {clock times} $found {
    if {[dict size $times] != 2} {
      error "[get_full_name $pin] has only a [dict keys $times] arrival of $clock"
    }
    dict set found $clock [list [dict get $times min] [dict get $times max]]
  }
  return $found
}

# Each register clock pin is timed on the transition that clocks or opens it, which is a fall for the
# lockup latch. Clock gates are no registers here, so no sinks of the tree.
set sinks {}
set macro_pins {}
set macro_count 0
set unclocked 0
foreach pin [all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  set transition ""
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
      set transition [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
  }
  $edges finish
  set macro [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]
  incr macro_count $macro
  if {$transition eq ""} {
    error "[get_full_name $pin] clocks no output"
  }
  set arrivals [insertion $pin $transition]
  if {![dict size $arrivals]} {
    incr unclocked
  }
  dict for {clock times} $arrivals {
    if {$macro} {
      dict set macro_pins $clock $pin $times
    } else {
      dict set sinks $clock $pin $times
    }
  }
}

# count, earliest, latest, mean and spread of the midpoints, and the largest distance of a midpoint from
# the mean of the clock
proc summary {latencies {clock_mean ""}} {
  set early {}
  set late {}
  set middle {}
  dict for {pin times} $latencies {
    lassign $times first last
    lappend early $first
    lappend late $last
    lappend middle [expr {($first + $last) / 2}]
  }
  set mean [expr {[tcl::mathop::+ {*}$middle] / [llength $middle]}]
  if {![string is double -strict $clock_mean]} {
    set clock_mean $mean
  }
  set spread [expr {[tcl::mathfunc::max {*}$middle] - [tcl::mathfunc::min {*}$middle]}]
  set offset [tcl::mathfunc::max {*}[lmap time $middle {expr {abs($time - $clock_mean)}}]]
  return [list [llength $middle] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] $mean $spread $offset]
}

foreach name $clock_names {
  if {![dict exists $sinks $name]} {
    error "$name reaches no register in mode $mode"
  }
}
set clocked_macros 0
dict for {clock pins} $macro_pins {
  incr clocked_macros [dict size $pins]
}
if {$macro_count == 0 || $clocked_macros != $macro_count} {
  error "$clocked_macros of $macro_count macro clock pins have a clock arrival in mode $mode"
}

# Interfaces, with the clocks that their ports must reach. In mode func, paths from a port to a register of
# the other clock are bounded by set_max_delay, and their end points are left out.
set interfaces {
  mesh {snoop_* response_*} clk
  l2 {update_* notice_* command_*} clk
  ahb {h*} hclk
  scan {scan_*} {clk hclk}
  reset {rst_n} clk
}

# the die edges that a group of ports lies on
proc edges_of {ports} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set found {}
  foreach port $ports {
    set box [[lindex [[$block findBTerm [get_full_name $port]] getBPins] 0] getBBox]
    set gaps [list north [expr {[$die yMax] - [$box yMax]}] south [expr {[$box yMin] - [$die yMin]}] \
      east [expr {[$die xMax] - [$box xMax]}] west [expr {[$box xMin] - [$die xMin]}]]
    dict set found [lindex [lsort -integer -stride 2 -index 1 $gaps] 0] 1
  }
  return [join [lsort [dict keys $found]] ", "]
}

source flow/port_registers.tcl

set format "%-6s %-24s %9s %8s %8s %8s %8s %8s"
set lines [list "corner $corner, mode $mode: [file tail $::env(CLOCK_REPORT_ODB)], $sdc, [file tail $spef]" \
  "clock gates with SE left unknown: [llength $gate_test_pins], register clock pins without a clock: $unclocked" "" \
  [format $format clock group registers "min ps" "max ps" "mean ps" "skew ps" "off ps"]]
proc line {clock group latencies {clock_mean ""}} {
  lassign [summary $latencies $clock_mean] count early late mean spread offset
  set values [lmap value [list $early $late $mean $spread $offset] {format %.1f $value}]
  if {$clock_mean eq "-"} {
    lset values end -
  }
  lappend ::lines [format $::format $clock $group $count {*}$values]
}

set interface_registers {}
foreach {interface patterns expected} $interfaces {
  set ports [lmap port [get_ports $patterns] {sta::get_port_pin $port}]
  dict set interface_registers $interface [list "$interface ([edges_of $ports])" [port_registers $ports]]
}

foreach name $clock_names {
  set clock_mean [lindex [summary [dict get $sinks $name]] 3]
  line $name "all registers" [dict get $sinks $name]
  if {[dict exists $macro_pins $name]} {
    line $name "macro clock pins" [dict get $macro_pins $name] -
  }
  set all_ports {}
  set groups {}
  foreach {interface patterns expected} $interfaces {
    lassign [dict get $interface_registers $interface] group registers
    set latencies {}
    foreach pin $registers {
      if {[dict exists $sinks $name $pin]} {
        dict set latencies $pin [dict get $sinks $name $pin]
      }
    }
    if {![dict size $latencies]} {
      if {$name in $expected} {
        error "no $name port register found for the $interface ports ($patterns) in mode $mode"
      }
      continue
    }
    set all_ports [dict merge $all_ports $latencies]
    lappend groups $group $latencies
  }
  line $name "port registers" $all_ports $clock_mean
  foreach {group latencies} $groups {
    line $name $group $latencies $clock_mean
  }
}

lappend lines "" "min, max: early and late insertion delay from the clock port, derated as in the SDC" \
  "mean, skew: mean and spread of the midpoints between early and late" \
  "off: largest distance of a midpoint from the mean of all registers of the clock" \
  "port registers: clock gates and macros that a port reaches are left out"

set stream [open $::env(CLOCK_REPORT_OUT) w]
puts $stream [join $lines \n]
close $stream
puts [join $lines \n]
