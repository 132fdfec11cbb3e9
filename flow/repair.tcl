source flow/settings.tcl
source flow/kit.tcl

# repair settings
set repair_threads $threads
set repair_route_threads $route_threads
set repair_spef $build_dir/routed.repair.spef
set repair_setup_moves vt_swap,sizeup
set repair_setup_passes 10
set repair_hold_calls 3
# share of instances, checked after repair
set repair_slvt_limit 0.35

read_db $build_dir/routed.odb
source flow/rc.tcl
set_thread_count $repair_threads
set block [ord::get_db_block]

# a net named like an instance makes its nodes in the SPEF (name:index) read as pins of that instance, so
# it takes the suffix that the final stage gives it
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
  }
}

# Extraction rewrites the wiring of every net in the order of its RC network and drops the router's
# patches, and the detailed router then finds millions of violations and routes every net again. It runs
# in a session of its own (REPAIR_EXTRACT), whose database is never written.
if {[info exists ::env(REPAIR_EXTRACT)]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $repair_spef
  exit
}

# The port budgets refer to the register nearest the mean clock arrival, which the SDC picks with the
# parasitics loaded when it is read. Sign-off reads its SPEF first; with the SDC first the flow picked
# another register, 13.6 ps away, and passed input paths that sign-off failed (run fifth-pass). The SPEF
# is read again after the SDC, whose port loads it would otherwise miss.
foreach corner [list $setup_corner $hold_corner] {
  read_spef -corner $corner $repair_spef
}
set ::clock_tree_built 1
read_sdc $sdc_flow
set_dont_use $dont_use
foreach corner [list $setup_corner $hold_corner] {
  read_spef -corner $corner $repair_spef
}

source flow/slack_report.tcl
report_slack repair before

# a threshold-voltage swap keeps the footprint
proc footprint {inst} {
  regsub {_(R|L|SL)$} [[$inst getMaster] getName] {} name
  return $name
}

set before_cells {}
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [footprint $inst]
}

# slew, then setup by threshold voltage and size in place, then hold by buffers
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment
global_route -start_incremental

# with routed parasitics, repair_design builds its buffer trees from global routes, which an incremental
# session holds only for the nets changed so far (RSZ-0074), so it takes Steiner trees here; repair_timing
# goes back to the routed parasitics by itself
est::set_parasitics_src placement
repair_design -slew_margin $repair_slew_margin

repair_timing -setup -setup_margin $repair_setup_margin -repair_tns 100 -max_passes $repair_setup_passes \
  -sequence $repair_setup_moves -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal

# cells that kept their footprint are locked, so only new and resized cells move
proc legalize {} {
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::before_cells $name] && [dict get $::before_cells $name] eq [footprint $inst] &&
        [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# The hold repair comes last and is judged after legalisation, since in run fifth-pass the slew repair and
# legalisation after it took FF hold from +15 ps to -0.9 ps. It can also stop with endpoints left (RSZ-0064),
# and a second call then goes on, until the margin that the reroute needs is met (run clean-pass stopped
# at +3.1 ps when the calls ended at positive slack).
for {set call 0} {$call < $repair_hold_calls} {incr call} {
  if {[catch {repair_timing -hold -hold_margin $repair_hold_margin -max_buffer_percent $route_hold_buffers \
    -max_passes $route_hold_passes} message]} {
    puts "hold repair stopped: $message"
  }
  legalize
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts [format "hold repair call %d: worst hold %.1f ps" $call $hold]
  if {$hold >= $repair_hold_margin} break
}
check_placement -verbose

set slvt 0
foreach inst [$block getInsts] {
  if {[string match *_SL [[$inst getMaster] getName]]} {
    incr slvt
  }
}
set share [expr {double($slvt) / [llength [$block getInsts]]}]
puts [format "slvt instances: %d (%.1f%%)" $slvt [expr {100 * $share}]]
if {$share >= $repair_slvt_limit} {
  error [format "slvt share %.1f%% is over the limit of %.0f%%" [expr {100 * $share}] [expr {100 * $repair_slvt_limit}]]
}
report_slack repair after

# Every net is routed again on its guides: the old ones where its pins stayed, new ones where they changed.
# Three ways of routing only the changed nets failed. With the kept nets' guides cleared the router
# stalled on shorts (run fourth-pass); rerouting also the kept nets near new cells, and keeping both
# wires and guides of every other net (run sixth-pass-repair), each stopped on a kept pin without access
# (DRT-1231).
global_route -end_incremental -guide_file $build_dir/repair.guide
set changed 0
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[$net getWire] eq "NULL"} {
    incr changed
    continue
  }
  odb::dbWire_destroy [$net getWire]
  incr rerouted
}
puts "nets changed by the repair: $changed, kept nets routed again: $rerouted"

set_thread_count $repair_route_threads
detailed_route -output_drc $report_dir/repair.drc.rpt -droute_end_iter $route_iterations -verbose 1
set stream [open $report_dir/repair.drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $stream]]
close $stream
if {$violations} {
  write_db $build_dir/repair_unfinished.odb
  error "detailed route left $violations violations, see $report_dir/repair.drc.rpt"
}
write_db $build_dir/repaired.odb
write_def $build_dir/repaired.def

# timing after the reroute, against the figures above, gives the drift that the margins must cover
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/repaired.spef
foreach corner [list $setup_corner $hold_corner] {
  read_spef -corner $corner $build_dir/repaired.spef
}
report_slack repair routed
