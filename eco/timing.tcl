source eco/settings.tcl
source flow/kit.tcl
set stage [env_or STAGE after]
set odb [env_or ODB $eco_dir/repaired.odb]
set spef [env_or SPEF $eco_dir/repaired.spef]
read_db $odb
source eco/parasitics.tcl
set block [ord::get_db_block]


set prefix $report_dir/$stage.$corner
set summary [open $prefix.txt w]
puts $summary "eco/timing.tcl: stage $stage, corner $corner, database $odb, parasitics $spef, sdc $eco_sdc, Liberty $lib_dir"

# worst slack and total of the violators
foreach side {max min} {
  set worst [lmap path [find_timing_paths -scenes $corner -path_delay $side -group_path_count 1] {$path slack}]
  set failing [find_timing_paths -scenes $corner -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max 0]
  set tns 0.0
  foreach path $failing {
    set tns [expr {$tns + [$path slack]}]
  }
  puts $summary [format "%s %s wns %.1f tns %.1f violators %d" [expr {$side eq "max" ? "setup" : "hold"}] $corner \
    [sta::time_sta_ui [tcl::mathfunc::min {*}$worst]] [sta::time_sta_ui $tns] [llength $failing]]
}

# electrical limits of Liberty and the SDC
foreach {check option} {slew -max_slew capacitance -max_capacitance fanout -max_fanout} {
  report_check_types $option -violators > $prefix.$check.rpt
  set stream [open $prefix.$check.rpt]
  puts $summary "$check $corner violators [regexp -all {VIOLATED} [read $stream]]"
  close $stream
}

# slvt share, taps and fill left out
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} continue
  incr cells
  if {[string match *_SL [[$inst getMaster] getName]]} {
    incr slvt
  }
}
puts $summary [format "slvt %d of %d instances %.2f%%" $slvt $cells [expr {100.0 * $slvt / $cells}]]

# check stage of each bank, as in the late release's timing, where the design has one
set data_pins [get_pins -quiet */D]
foreach bank {0 1 2 3} {
  set starts [get_pins -quiet [list u_bank$bank.g_decode*/CLK u_bank$bank.s3_*/CLK u_bank$bank.fill_code*/CLK]]
  if {[llength $starts] == 0} continue
  foreach side {max min} {
    set path [lindex [find_timing_paths -scenes $corner -path_delay $side -from $starts -to $data_pins -group_path_count 1] 0]
    puts $summary [format "bank u_bank%d %s %s %s" $bank [expr {$side eq "max" ? "setup" : "hold"}] $corner [describe $path]]
  }
}

# the worst paths, one per endpoint
foreach side {max min} {
  set rank 0
  foreach path [find_timing_paths -scenes $corner -path_delay $side -group_path_count 10 -endpoint_path_count 1 \
    -sort_by_slack] {
    puts $summary "path [incr rank] [expr {$side eq "max" ? "setup" : "hold"}] $corner [describe $path]"
  }
}
close $summary
report_checks -scenes $corner -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} \
  -digits 1 > $prefix.max.rpt
report_checks -scenes $corner -path_delay min -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} \
  -digits 1 > $prefix.min.rpt
puts "timing written to $prefix.txt"
