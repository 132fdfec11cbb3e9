# Detailed routing of a database whose changed nets have lost their wires, shared by the repair stage and
# the ECO stages. The router can stop on a kept pin that the new cells leave without an access point
# (DRT-1231); make then starts a route session of its own, in which that pin's net is routed again too.

# nets of the pins named in a file of the router's DRT-1231 lines, one pin a line
proc access_pin_nets {file} {
  set block [ord::get_db_block]
  set nets {}
  if {![file exists $file]} {
    return $nets
  }
  set stream [open $file]
  foreach pin [split [read $stream] \n] {
    if {$pin eq ""} continue
    if {[regexp {^PIN/(.+)$} $pin -> port]} {
      set term [$block findBTerm $port]
    } else {
      set term [$block findITerm $pin]
    }
    if {$term eq "NULL"} {
      error "pin $pin of $file is not in the database"
    }
    set net [$term getNet]
    dict set nets [$net getName] $net
  }
  close $stream
  return $nets
}

proc destroy_wires {nets} {
  set destroyed 0
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  return $destroyed
}

# the route must end without a violation; otherwise its result is kept for a look and the session stops
proc route_checked {drc_report unfinished} {
  detailed_route -output_drc $drc_report -droute_end_iter $::route_iterations -verbose 1
  set stream [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
  if {$violations} {
    write_db $unfinished
    error "detailed route left $violations violations, see $drc_report"
  }
}
