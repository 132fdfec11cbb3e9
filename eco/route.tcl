source eco/settings.tcl
source flow/kit.tcl
source flow/route_session.tcl
set stage $::env(ECO_ROUTE_STAGE)
read_db $eco_dir/$stage.unrouted.odb
source eco/rc.tcl

# the stage's changed nets, and every kept net with a pin that the router found without access point in an
# earlier session
set more [access_pin_nets $report_dir/$stage.access_pins.txt]
puts "route session $::env(ECO_ROUTE_SESSION) of stage $stage: kept nets routed again: [destroy_wires $more]"
set_thread_count $threads
route_checked $report_dir/$stage.drc.rpt $eco_dir/$stage.unfinished.odb
write_db $eco_dir/$::env(ECO_ROUTE_OUT).odb
