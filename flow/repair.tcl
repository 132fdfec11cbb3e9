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

# The stage runs in three kinds of session: the extraction of the routed database (REPAIR_EXTRACT), the
# repair, which writes its database unrouted, and the detailed route of the nets that the repair changed
# (REPAIR_ROUTE), which make runs again while the router stops on a kept pin without access.
source flow/changed_nets.tcl
source flow/route_session.tcl
set repair_unrouted $build_dir/repair_unrouted.odb
set access_pins $report_dir/repair.access_pins.txt

# The port budgets refer to the register nearest the mean clock arrival, which the SDC picks with the
# parasitics loaded when it is read. Sign-off reads its SPEF first; with the SDC first the flow picked
# another register, 13.6 ps away, and passed input paths that sign-off failed (run fifth-pass). The SPEF
# is read again after the SDC, whose port loads it would otherwise miss.
proc load_timing {spef} {
  foreach corner [list $::setup_corner $::hold_corner] {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  read_sdc $::sdc_flow
  set_dont_use $::dont_use
  foreach corner [list $::setup_corner $::hold_corner] {
    read_spef -corner $corner $spef
  }
}
source flow/slack_report.tcl

if {[info exists ::env(REPAIR_ROUTE)]} {
  read_db $repair_unrouted
  source flow/rc.tcl
  set block [ord::get_db_block]
  # a kept net with a pin that the router found without access point in an earlier session is routed again
  # too, and the last session routes every net again
  set more [access_pin_nets $access_pins]
  if {$::env(REPAIR_ROUTE) eq "all"} {
    foreach net [$block getNets] {
      if {![$net isSpecial]} {
        dict set more [$net getName] $net
      }
    }
  }
  puts "route session $::env(REPAIR_ROUTE): kept nets routed again: [destroy_wires $more]"
  set_thread_count $repair_route_threads
  route_checked $report_dir/repair.drc.rpt $build_dir/repair_unfinished.odb
  write_db $build_dir/repaired.odb
  write_def $build_dir/repaired.def

  # timing after the route, against the repair's own figures, gives the drift that the margins must cover
  set_thread_count $repair_threads
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/repaired.spef
  load_timing $build_dir/repaired.spef
  report_slack repair routed
  exit
}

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

load_timing $repair_spef
report_slack repair before
set places [record_places]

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

# The hold repair comes last and is judged after legalisation, since in run fifth-pass the slew repair and
# legalisation after it took FF hold from +15 ps to -0.9 ps. It can also stop with endpoints left (RSZ-0064),
# and a second call then goes on, until the margin that the reroute needs is met (run clean-pass stopped
# at +3.1 ps when the calls ended at positive slack).
for {set call 0} {$call < $repair_hold_calls} {incr call} {
  if {[catch {repair_timing -hold -hold_margin $repair_hold_margin -max_buffer_percent $route_hold_buffers \
    -max_passes $route_hold_passes} message]} {
    puts "hold repair stopped: $message"
  }
  legalize_changed $places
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

# Only the nets with a new, moved or resized cell on them lose their wires and are routed again, on the
# guides of the incremental global route; every other net keeps its wires. Run clean-pass routed every net
# again, since three earlier ways of routing only the changed nets had failed: with the kept
# nets' guides cleared the router stalled on shorts (run fourth-pass), and rerouting also the kept nets near
# new cells, or keeping both wires and guides of every other net (run sixth-pass-repair), each stopped on a
# kept pin without access (DRT-1231). Such a pin's net now loses its wires in the next route session.
set changed [changed_nets $places]
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -guide_file $build_dir/repair.guide
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts "nets changed by the repair: [dict size $changed], nets without wires: $unrouted of [llength [$block getNets]]"
write_db $repair_unrouted
