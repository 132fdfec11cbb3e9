set block [ord::get_db_block]
set vt_suffix _ASAP7_75t_[lindex $synth_vts 0]

proc driver_through_buffers {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [lindex [$net getBTerms] 0]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return $inst
    }
  }
  return NULL
}

proc clock_root {inst} {
  set root [driver_through_buffers [[$inst findITerm CLK] getNet]]
  if {$root eq "NULL" || ![string match *dbBTerm $root]} {
    error "clock of [$inst getName] reaches no port"
  }
  return [$root getName]
}

# every chain leaves from the scan ports and comes back to them, so both of its ends lie near its pins
set centre_x 0.0
set centre_y 0.0
set port_y {}
for {set k 0} {$k < $scan_chains} {incr k} {
  foreach direction {in out} {
    set box [[lindex [[$block findBTerm "scan_${direction}\[$k\]"] getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set centre_x [expr {$centre_x + $x / (2 * $scan_chains)}]
    set centre_y [expr {$centre_y + $y / (2 * $scan_chains)}]
    dict set port_y $k $direction $y
  }
}

# flops by clock, each with its bearing from the ports (0 north, pi south) and its distance
set flops {clk {} hclk {}}
set first_stages {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set bearing [expr {atan2($centre_x - $x, $y - $centre_y)}]
  set distance [expr {hypot($centre_x - $x, $y - $centre_y)}]
  dict lappend flops [clock_root $inst] [list $bearing $distance $inst]
}
foreach inst [concat {*}[dict values $flops]] {
  set inst [lindex $inst 2]
  set source [driver_through_buffers [[$inst findITerm D] getNet]]
  if {$source ne "NULL" && [string match *dbInst $source] && [string match SDFH* [[$source getMaster] getName]]
      && [clock_root $source] ne [clock_root $inst]} {
    lappend first_stages $inst
  }
}
foreach clock [dict keys $flops] {
  if {$clock ni {clk hclk}} {
    error "flops clocked from port $clock"
  }
}

# the clock gate of a flop, or the flop itself where its clock comes from the port
proc clock_group {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} {
      return [$cell getName]
    }
    set input [$cell findITerm A]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return [$inst getName]
}

# Neighbours on a chain under different clock gates see the skew between the gates' subtrees in shift,
# and such pairs took most of the hold buffers on scan inputs (run fifth-pass-repair). The flops of one
# gate therefore follow each other, in the order of their mean place along the serpentine.
proc by_clock_group {ordered} {
  set groups {}
  set position 0
  foreach inst $ordered {
    dict lappend groups [clock_group $inst] [list $position $inst]
    incr position
  }
  set keyed {}
  dict for {group members} $groups {
    set mean [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 0}]] / double([llength $members])}]
    lappend keyed [list $mean [lmap member $members {lindex $member 1}]]
  }
  return [concat {*}[lmap entry [lsort -real -index 0 $keyed] {lindex $entry 1}]]
}

# a serpentine over rings around the ports, out along the half of a group on the side of the scan input
# and back along the other half
proc out_and_back {flops input_south} {
  set strip [ord::microns_to_dbu $::scan_strip]
  set flops [lsort -real -index 0 $flops]
  set half [expr {[llength $flops] / 2}]
  set halves [list [lrange $flops 0 [expr {$half - 1}]] [lrange $flops $half end]]
  if {$input_south} {
    set halves [lreverse $halves]
  }
  set ordered {}
  foreach group $halves {
    set keyed {}
    foreach entry $group {
      lassign $entry bearing distance inst
      set ring [expr {int($distance / $strip)}]
      lappend keyed [list $ring [expr {$ring % 2 ? -$bearing : $bearing}] $inst]
    }
    lappend ordered [by_clock_group [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}]]
  }
  return [list [lindex $ordered 0] [lreverse [lindex $ordered 1]]]
}

# A synchroniser's first stage must drive nothing but its second, so it ends neither a chain nor the hclk
# run ahead of the lockup latch. The last other flop takes its place.
proc end_off_first_stages {chain first_stages} {
  set last [llength $chain]
  while {[lindex $chain [incr last -1]] in $first_stages} {}
  return [concat [lreplace $chain $last $last] [lrange $chain $last $last]]
}

# balanced lengths, with the hclk flops and a lockup latch heading the last chain
set clk_flops [lsort -real -index 1 [dict get $flops clk]]
set hclk_flops [dict get $flops hclk]
set total [expr {[llength $clk_flops] + [llength $hclk_flops]}]
set lengths {}
for {set k 0} {$k < $scan_chains - 1} {incr k} {
  lappend lengths [expr {$total / $scan_chains + ($k < $total % $scan_chains)}]
}
lappend lengths [expr {[llength $clk_flops] - [tcl::mathop::+ {*}$lengths]}]

# every chain takes a share of the flops nearest the ports and a wedge of the rest, the northmost ports
# the northmost wedge, and runs out through both and back
set near_count [expr {$scan_chains * $scan_port_flops}]
set near [lsort -real -index 0 [lrange $clk_flops 0 [expr {$near_count - 1}]]]
set far [lsort -real -index 0 [lrange $clk_flops $near_count end]]
set by_port {}
for {set k 0} {$k < $scan_chains} {incr k} {
  lappend by_port [list $k [expr {[dict get $port_y $k in] + [dict get $port_y $k out]}]]
}
set chains [lrepeat $scan_chains {}]
set start 0
set rank 0
foreach entry [lsort -real -decreasing -index 1 $by_port] {
  set k [lindex $entry 0]
  set length [expr {[lindex $lengths $k] - $scan_port_flops}]
  set input_south [expr {[dict get $port_y $k in] < [dict get $port_y $k out]}]
  lassign [out_and_back [lrange $near [expr {$rank * $scan_port_flops}] [expr {($rank + 1) * $scan_port_flops - 1}]] \
    $input_south] near_out near_back
  lassign [out_and_back [lrange $far $start [expr {$start + $length - 1}]] $input_south] far_out far_back
  set chain [concat $near_out $far_out $far_back $near_back]
  incr start $length
  incr rank
  if {$k == $scan_chains - 1} {
    set hclk_chain [end_off_first_stages [concat {*}[out_and_back $hclk_flops $input_south]] $first_stages]
    set last_hclk [lindex $hclk_chain end]
    set latch [odb::dbInst_create $block [[ord::get_db] findMaster $lockup_master$vt_suffix] scan_lockup]
    $latch setLocation {*}[$last_hclk getLocation]
    $latch setPlacementStatus PLACED
    [$latch findITerm CLK] connect [[$last_hclk findITerm CLK] getNet]
    set chain [concat $hclk_chain [list $latch] $chain]
  }

  lset chains $k [end_off_first_stages $chain $first_stages]
}

# stitch, with an inverter at the end of every chain that has an odd number of flops
set record [open $report_dir/scan_chains.txt w]
puts $record "# generated by flow/scan_stitch.tcl: chain position instance polarity"
for {set k 0} {$k < $scan_chains} {incr k} {
  set scan_in [$block findBTerm "scan_in\[$k\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block scan_in_$k]
    $scan_in connect $previous
  }
  set inversions 0
  set position 0
  foreach element [lindex $chains $k] {
    if {[$element getName] eq "scan_lockup"} {
      [$element findITerm D] connect $previous
      set previous [odb::dbNet_create $block scan_lockup_q]
      [$element findITerm Q] connect $previous
    } else {
      [$element findITerm SI] connect $previous
      set previous [[$element findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block scan_[$element getName]]
        [$element findITerm QN] connect $previous
      }
    }
    puts $record [list $k $position [$element getName] $inversions]
    if {[$element getName] ne "scan_lockup"} {
      set inversions [expr {1 - $inversions}]
    }
    incr position
  }

  set scan_out [$block findBTerm "scan_out\[$k\]"]
  set port_net [$scan_out getNet]
  set old_driver [$port_net getFirstOutput]
  if {$old_driver ne "NULL"} {
    set input [[$old_driver getInst] findITerm A]
    set tie_net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy [$old_driver getInst]
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
      odb::dbInst_destroy [[$tie_net getFirstOutput] getInst]
      odb::dbNet_destroy $tie_net
    }
  }
  set master [expr {$inversions ? $scan_inverter : $scan_buffer}]
  set port_driver [odb::dbInst_create $block [[ord::get_db] findMaster $master$vt_suffix] scan_out_driver_$k]
  $port_driver setLocation {*}[[lindex $chains $k end] getLocation]
  $port_driver setPlacementStatus PLACED
  [$port_driver findITerm A] connect $previous
  [$port_driver findITerm Y] connect $port_net
  puts "scan chain $k: [llength [lindex $chains $k]] elements"
}
close $record

# outside shift the scan outputs stay low, as the RTL ties them, instead of showing the last flop
set scan_enable [[$block findBTerm scan_en] getNet]
for {set k 0} {$k < $scan_chains} {incr k} {
  set driver [$block findInst scan_out_driver_$k]
  set port_net [[$driver findITerm Y] getNet]
  set data [odb::dbNet_create $block scan_out_data_$k]
  [$driver findITerm Y] disconnect
  [$driver findITerm Y] connect $data
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_gate$vt_suffix] scan_out_gate_$k]
  $gate setLocation {*}[$driver getLocation]
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $data
  [$gate findITerm B] connect $scan_enable
  [$gate findITerm Y] connect $port_net
}
