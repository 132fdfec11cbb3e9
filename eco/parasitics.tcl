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

# every master needs a timing view of the release, or a banned cell would pass untimed
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters [[$inst getMaster] getName] 1
}
set untimed {}
foreach master [dict keys $masters] {
  if {[get_lib_cells -quiet */$master] eq "" && ![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    lappend untimed $master
  }
}
if {[llength $untimed]} {
  error "masters without a Liberty view in $lib_dir: $untimed"
}
