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
# the extraction stays valid and nothing is routed again.
set closure_setup_margin 5
# the router's callbacks on a cell swap need its incremental session, or the swap crashes in addDirtyNet
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
global_route -start_incremental
repair_timing -setup -setup_margin $closure_setup_margin -repair_tns 100 -max_passes 10 \
  -sequence vt_swap -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal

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
report_slack closure after
if {[sta::worst_slack_cmd min] < 0} {
  error "closure left a hold miss"
}

write_db $build_dir/closed.odb
write_def $build_dir/closed.def
