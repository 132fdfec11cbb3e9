source flow/settings.tcl
# threads as the command line gives them
set threads [thread_count]
set view $::env(VIEW)

# a timing model's session loads its corner alone, and a mode's session both corners
set timing_corners [list $setup_corner $hold_corner]
set ::env(CORNER) [expr {$view in $timing_corners ? $view : ""}]

# the ECO build is handed off with the late release's Liberty and extraction rules
set rules $platform_dir/rcx_patterns.rules
if {[info exists ::env(LATE_RELEASE)] && $::env(LATE_RELEASE) ne ""} {
  set lib_dir $::env(LATE_RELEASE)/lib/NLDM
  set rules $::env(LATE_RELEASE)/rcx_patterns.rules
}
source flow/kit.tcl
source eco/report.tcl
read_db $build_dir/final.odb
set views $build_dir/views
file mkdir $views

# abstract and netlist
if {$view eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  write_verilog -remove_cells [concat $fill_masters $tap_master] $views/$design.v
  exit
}

require_timing_views $lib_dir
set ::clock_tree_built 1

# parasitics and timing model of one corner
# The model is timed without the SDC's input drivers, because write_timing_model counts a driving cell's
# delay into every arc and set_drive 0 leaves the driving cell in place. The integrating level times its
# own drivers into the model's pin capacitance.
if {$view in $timing_corners} {
  # one set of extraction rules, so both corners take the same parasitics
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  write_spef $views/$design.$view.spef
  read_spef -corner $view $views/$design.$view.spef

  set drivers_left_out 0
  rename set_driving_cell sdc_set_driving_cell
  proc set_driving_cell {args} {
    incr ::drivers_left_out
  }
  read_sdc $sdc_func
  rename set_driving_cell {}
  rename sdc_set_driving_cell set_driving_cell
  puts "views: $drivers_left_out set_driving_cell commands of $sdc_func left out of the timing model"

  write_timing_model -scene $view -library_name ${design}_$view $views/$design.$view.lib
  exit
}

# constraints of one mode, read after the parasitics of both corners, so that the port budgets refer to
# registers picked on the extracted layout
set sdc [dict get [list func $sdc_func shift $sdc_shift] $view]
foreach corner $corners {
  read_spef -corner $corner $views/$design.$corner.spef
}
read_sdc $sdc
write_sdc -no_timestamp $views/$design.$view.sdc
