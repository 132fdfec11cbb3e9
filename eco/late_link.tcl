# the release's Liberty of one corner must link the netlist without black boxes
set release [expr {[info exists ::env(LATE_RELEASE)] ? $::env(LATE_RELEASE) : "build/late_release"}]
set corner $::env(LINK_CORNER)
set netlist $::env(NETLIST)
set top [expr {[info exists ::env(LINK_TOP)] ? $::env(LINK_TOP) : "snoop_filter"}]
suppress_msg 1212

set libs [glob -nocomplain $release/lib/NLDM/asap7sc7p5t_*_${corner}_nldm_2*.lib*]
if {[llength $libs] == 0} {
  puts "LINK FAIL $corner: no Liberty in $release/lib/NLDM"
  exit 1
}
foreach lib [concat $libs $release/lib/NLDM/fakeram7_256x256.lib] {
  read_liberty $lib
}
read_verilog $netlist
link_design -no_black_boxes $top
if {![sta::network_is_linked]} {
  puts "LINK FAIL $corner: $netlist does not link with the $corner Liberty of $release"
  exit 1
}
puts "LINK PASS $corner: $netlist links with the $corner Liberty of $release, [llength [get_cells *]] instances"
