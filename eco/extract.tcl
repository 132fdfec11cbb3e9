source eco/settings.tcl
set odb [env_or ODB ""]
set spef [env_or SPEF ""]
if {![file readable $odb] || $spef eq ""} {
  error "ODB must name a readable routed database and SPEF the file to write"
}
read_db $odb

# the release has one set of rules, so both corners take the same parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $spef
