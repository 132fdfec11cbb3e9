source flow/settings.tcl
source flow/kit.tcl
read_db $build_dir/repaired.odb
source flow/rc.tcl
set block [ord::get_db_block]

# the repair's own extraction of its routed result, read before and after the SDC as in the repair
foreach corner [list $setup_corner $hold_corner] {
  read_spef -corner $corner $build_dir/repaired.spef
}
set ::clock_tree_built 1
read_sdc $sdc_flow
set_dont_use $dont_use
foreach corner [list $setup_corner $hold_corner] {
  read_spef -corner $corner $build_dir/repaired.spef
}

source flow/slack_report.tcl
report_slack closure before

set footprints {}
foreach inst [$block getInsts] {
  regsub {_(R|L|SL)$} [[$inst getMaster] getName] {} name
  dict set footprints [$inst getName] $name
}

# The reroute after the repair moves setup by a few ps (run sixth-pass-repair: +1.5 to -1.3 ps). Those
# last misses are taken by threshold-voltage swaps alone, which keep every footprint and every wire, so
# the extraction stays valid and nothing is routed again. The swaps are made by odb, since repair_timing
# needs an incremental global route for its swaps, and in run rebuild 25 nets came out of that session
# without wires, which sign-off found open.
set swap_margin 5
set swap_limit 2000
set swap_dont_use $dont_use
set swap_summary stdout
source flow/vt_swap.tcl
proc report_round {round} {
  report_worst_slack -max -digits 1
}
swap_rounds 4 report_round
puts "cells swapped: [dict size $swaps]"

# Leakage: an LVT logic cell or flop whose pins all keep this much setup slack at SS takes RVT, which leaks
# about a tenth as much at TT (SDFHx1: 2.1 to 2.4 nW against 0.22 to 0.25 nW). Idle power missed its limit
# by 0.16 points without it (run rebuild). Clock buffers and gates keep their threshold voltage, so the tree
# stays as built, and a flop also needs hold slack at FF, since an RVT flop holds its inputs longer.
set leakage_setup_slack 150
set leakage_hold_slack 15
proc pin_slack {inst property} {
  set worst 1e30
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} continue
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {![llength $pin]} continue
    set slack [get_property $pin $property]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return [sta::time_sta_ui $worst]
}
proc on_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}
set leakage_swaps {}
foreach inst [$block getInsts] {
  if {![regexp {^(.*)_ASAP7_75t_L$} [[$inst getMaster] getName] -> base]} continue
  if {[string match TAPCELL* $base] || [string match ICG* $base] || [on_clock $inst]} continue
  set slower [[ord::get_db] findMaster ${base}_ASAP7_75t_R]
  if {$slower eq "NULL" || [get_lib_cells -quiet */${base}_ASAP7_75t_R] eq ""} continue
  if {[pin_slack $inst slack_max] < $leakage_setup_slack} continue
  if {[[$inst getMaster] isSequential] && [pin_slack $inst slack_min] < $leakage_hold_slack} continue
  lappend leakage_swaps [list $inst [$inst getMaster]]
}
foreach swap $leakage_swaps {
  [lindex $swap 0] swapMaster [[ord::get_db] findMaster [regsub {_L$} [[lindex $swap 1] getName] _R]]
}
puts "cells taken to RVT for leakage: [llength $leakage_swaps]"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $swap_margin || [sta::worst_slack_cmd min] < 0} {
  foreach swap $leakage_swaps {
    [lindex $swap 0] swapMaster [lindex $swap 1]
  }
  puts "leakage swaps undone: worst setup or hold fell under its margin"
}

set swapped 0
foreach inst [$block getInsts] {
  regsub {_(R|L|SL)$} [[$inst getMaster] getName] {} name
  if {![dict exists $footprints [$inst getName]] || [dict get $footprints [$inst getName]] ne $name} {
    error "closure changed the footprint of [$inst getName]"
  }
  if {![string match *_SL [[$inst getMaster] getName]]} continue
  incr swapped
}
puts "slvt instances after closure: $swapped"
set unwired 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unwired
  }
}
if {$unwired} {
  error "closure left $unwired nets without wires"
}
report_slack closure after
if {[sta::worst_slack_cmd min] < 0} {
  error "closure left a hold miss"
}

write_db $build_dir/closed.odb
write_def $build_dir/closed.def
