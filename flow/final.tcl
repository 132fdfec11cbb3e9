source flow/settings.tcl
source flow/kit.tcl
read_db $build_dir/closed.odb
source flow/grid_joins.tcl

# every row filled, taps kept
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

write_db $build_dir/final.odb
write_def $build_dir/final.def
# fill and taps have no function, so simulations of this netlist need no model for them
write_verilog -remove_cells [concat $fill_masters $tap_master] $build_dir/final.v
