source eco/report.tcl
# One corner a session. The SPEF is read before the SDC, so that the port budgets refer to the register
# that sign-off picks, and again after it for the port loads.
if {[llength $corners] != 1} {
  error "an ECO timing session takes one CORNER, not $corners"
}
set corner [lindex $corners 0]
if {![file readable $spef]} {
  error "cannot read $spef"
}
read_spef -corner $corner $spef
set ::clock_tree_built 1
read_sdc $eco_sdc
read_spef -corner $corner $spef

require_timing_views $lib_dir
