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
