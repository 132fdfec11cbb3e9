source eco/settings.tcl
source flow/kit.tcl
read_db $eco_dir/repaired.odb

# rows cleared for the edits are filled again; where nothing moved, the old fill stays
filler_placement $fill_masters
global_connect
check_placement -verbose

# a net named like an instance can't be written as Verilog, so such a net takes a suffix
set renamed 0
foreach net [[ord::get_db_block] getNets] {
  if {[[ord::get_db_block] findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
    incr renamed
  }
}
puts "nets renamed: $renamed"

write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog -remove_cells [concat $fill_masters $tap_master] $eco_dir/final.v
