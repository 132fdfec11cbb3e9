source flow/changed_nets.tcl
source flow/route_session.tcl

# Edits that move a cell or change its footprint run inside an incremental global route, on rows cleared of
# fill, with the placement of every cell recorded first.
set editing 0
proc start_edits {} {
  if {$::editing} return
  set ::placed [record_places]
  set_routing_layers -signal [join $::signal_layers -] -clock [join $::clock_layers -]
  set_global_routing_layer_adjustment [join $::signal_layers -] $::route_adjustment
  global_route -start_incremental
  remove_fillers
  set ::editing 1
}

# only new and resized cells move
proc legalize {} {
  legalize_changed $::placed
  check_placement -verbose
}

# Only the nets with a new, moved or resized cell on them lose their wires and are routed again, on the
# guides of the incremental global route; every other net keeps its wires.
proc route_changed {stage} {
  set block [ord::get_db_block]
  set summary [open $::report_dir/$stage.route.txt w]
  if {!$::editing} {
    puts $summary "$stage: no cell moved or changed footprint, no net routed"
    close $summary
    return 0
  }
  set changed [changed_nets $::placed]
  dict for {name net} $changed {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -guide_file $::eco_dir/$stage.guide
  puts $summary "$stage: nets routed again: [dict size $changed]"
  foreach name [lsort [dict keys $changed]] {
    puts $summary "  net $name"
  }
  close $summary
  if {[dict size $changed] == 0} {
    return 0
  }

  # The detailed router loads the whole design, so a large block waits for memory, since the frozen level's
  # sign-off runs beside the ECO.
  set waited 0
  while 1 {
    set stream [open /proc/meminfo]
    regexp {MemAvailable:\s+(\d+)} [read $stream] -> available_kb
    close $stream
    if {[llength [$block getInsts]] <= $::eco_route_small || $available_kb >= $::eco_route_free_gb * 1048576} break
    if {$waited >= $::eco_route_wait_minutes} {
      error [format "%d nets to route and %.1f GB available after %d minutes, under the %d GB that the router may need" \
        [dict size $changed] [expr {$available_kb / 1048576.0}] $waited $::eco_route_free_gb]
    }
    after 60000
    incr waited
  }
  if {$waited} {
    puts "waited $waited minutes for memory before routing"
  }
  # a route that stops on a kept pin goes on in a session of its own (eco/route.tcl) from this database
  write_db $::eco_dir/$stage.unrouted.odb
  set_thread_count $::threads
  route_checked $::report_dir/$stage.drc.rpt $::eco_dir/$stage.unfinished.odb
  return [dict size $changed]
}

# slew and capacitance repair, where the tool's reports show violators
proc repair_slew_capacitance {stage side} {
  set violations [slew_capacitance_violations $::report_dir/$stage]
  puts $::summary "slew and capacitance violations at $::corner: $violations"
  if {$violations} {
    start_edits
    # buffer trees are built on Steiner estimates, since the incremental global route holds only the changed nets
    est::set_parasitics_src placement
    repair_design -slew_margin $::repair_slew_margin
    legalize
    report_step "slew and capacitance" $side
  }
}
