source flow/settings.tcl
set threads 3
set out_dir [expr {[info exists ::env(ECO_TEST_DIR)] ? $::env(ECO_TEST_DIR) : "build/eco-test"}]
file mkdir $out_dir

# the test netlist holds banned cells, so it links with the installed kit
source flow/kit.tcl
read_verilog tests/cases/banned_cells.v
link_design banned_cells
initialize_floorplan -site $site -die_area {0 0 12.96 10.8} -core_area {2.16 2.16 10.8 8.64}
insert_tiecells [join $tie_low /] -prefix tie_low_
source $platform_dir/openRoad/make_tracks.tcl
source flow/rc.tcl
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks

# cells side by side in the second row, left to right in netlist order, so that a larger cell must push its
# neighbours
set block [ord::get_db_block]
set row [lindex [$block getRows] 1]
set x [[$row getBBox] xMin]
set y [[$row getBBox] yMin]
foreach inst [$block getInsts] {
  $inst setOrient [$row getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr x [[$inst getMaster] getWidth]
}
detailed_placement
check_placement -verbose

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
global_route
set_thread_count $threads
detailed_route -droute_end_iter $route_iterations -verbose 0
write_db $out_dir/start.odb
write_verilog $out_dir/start.v
write_def $out_dir/start.def
