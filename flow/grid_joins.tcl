# The grid stage's joins from the macro columns to the channels break the m8 and v8 rules (run
# clean-pass). It carried the macro grid's 40 nm m8 boxes to the column edges along with the straps, and
# its vias on the channel straps fell within 57 nm of the via rows already there. Those shapes are taken
# out, and each join is drawn again as a macro strap that ends over a pad of a rail stack of its own net
# under the channel strap, which takes it to m9 with no via of its own. No signal is routed on m8 or above,
# so the routing stays as it is.
set block [ord::get_db_block]
set m8 [[ord::get_db_tech] findLayer M8]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]}}]
set strap_height [ord::microns_to_dbu $macro_strap_width]
set halo [ord::microns_to_dbu $macro_halo]
set reach [ord::microns_to_dbu 6]
# 80 nm is the widest m8 spacing rule besides those that stock blocks break too
set clearance [ord::microns_to_dbu 0.09]

# column edges that face a channel, as x, side and the macros along them
set open_edges {}
foreach macro $macros {
  foreach side {-1 1} {
    set edge [expr {$side < 0 ? [$macro xMin] : [$macro xMax]}]
    set abutted 0
    foreach next $macros {
      if {abs(($side < 0 ? [$next xMax] : [$next xMin]) - $edge) < 10 && [$next yMin] == [$macro yMin]} {
        set abutted 1
      }
    }
    if {!$abutted} {
      dict lappend open_edges [list $edge $side] $macro
    }
  }
}

# the macro a point lies in, or NULL
proc column_of {x y} {
  foreach macro $::macros {
    if {$x >= [$macro xMin] && $x <= [$macro xMax] && $y >= [$macro yMin] && $y <= [$macro yMax]} {
      return $macro
    }
  }
  return NULL
}

proc beyond_halo {x y} {
  foreach macro $::macros {
    if {$x >= [$macro xMin] - $::halo && $x <= [$macro xMax] + $::halo && $y >= [$macro yMin] && $y <= [$macro yMax]} {
      return 0
    }
  }
  return 1
}

# Old joins: the grid stage's own 40 nm m8 boxes are all narrower than 1 um, so wider ones are carried
# pads. A strap piece that runs more than the halo past its column reached a channel strap, and the strap
# via at its far end goes with it; the piece is drawn again up to the column edge.
set removed_boxes 0
set removed_vias 0
set carried 0
foreach name {VDD VSS} {
  set wire [lindex [[$block findNet $name] getSWires] 0]
  set doomed {}
  set spots {}
  set cut_back {}
  foreach box [$wire getWires] {
    if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} continue
    set x1 [$box xMin]
    set x2 [$box xMax]
    set y1 [$box yMin]
    set y2 [$box yMax]
    set centre [expr {($y1 + $y2) / 2}]
    if {[$box getDY] < $strap_height / 2 && [$box getDX] > [ord::microns_to_dbu 1]} {
      lappend doomed $box
      dict set spots $centre 1
    } elseif {[$box getDY] == $strap_height} {
      set left [column_of $x1 $centre]
      set right [column_of $x2 $centre]
      if {$left ne "NULL" && $right eq "NULL" && $x2 > [$left xMax] + $halo} {
        lappend doomed $box
        dict set spots $centre 1
        lappend cut_back [list $x1 $y1 [$left xMax] $y2]
      } elseif {$right ne "NULL" && $left eq "NULL" && $x1 < [$right xMin] - $halo} {
        lappend doomed $box
        dict set spots $centre 1
        lappend cut_back [list [$right xMin] $y1 $x2 $y2]
      }
    }
  }
  foreach box [$wire getWires] {
    if {![$box isVia]} continue
    set via [$box getBlockVia]
    if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M8"} continue
    lassign [$box getViaXY] x y
    if {[dict exists $spots $y] && [$box getDY] == $strap_height && [beyond_halo $x $y]} {
      lappend doomed $box
      incr removed_vias
    }
  }
  foreach box $doomed {
    if {![$box isVia]} {
      incr removed_boxes
    }
    odb::dbSBox_destroy $box
  }
  foreach box $cut_back {
    odb::dbSBox_create $wire $m8 {*}$box STRIPE
    incr carried
  }
}
puts "grid joins taken out: $removed_boxes m8 boxes, $removed_vias vias; $carried straps carried to the column edge again"

# New joins, from each strap that ends at an open edge to the first m9 strap of its net past the halo. A
# join that covers a stack pad of its net there lands on it and needs no via. One that runs clear of every
# other m8 shape takes the macro grid's own strap via at its end.
set drawn 0
set landed 0
foreach name {VDD VSS} {
  set wire [lindex [[$block findNet $name] getSWires] 0]
  set straps {}
  set own {}
  set template NULL
  foreach box [$wire getWires] {
    if {[$box isVia]} {
      set via [$box getBlockVia]
      if {$template eq "NULL" && $via ne "NULL" && [[$via getBottomLayer] getName] eq "M8" &&
          [$box getDY] == $strap_height && [$box getDX] == [ord::microns_to_dbu $mesh_width]} {
        set template $via
      }
      continue
    }
    set layer [[$box getTechLayer] getName]
    if {$layer eq "M9" && [$box getDY] > [ord::microns_to_dbu 100]} {
      lappend straps [list [$box xMin] [$box xMax]]
    } elseif {$layer eq "M8"} {
      lappend own [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set every {}
  foreach net_name {VDD VSS} {
    foreach box [[lindex [[$block findNet $net_name] getSWires] 0] getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
        lappend every [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  dict for {key column} $open_edges {
    lassign $key edge side
    set target {}
    foreach strap $straps {
      lassign $strap s1 s2
      set near [expr {$side < 0 ? $edge - $s2 : $s1 - $edge}]
      if {$near >= $halo && $near < $reach && (![llength $target] || $near < [lindex $target 0])} {
        set target [list $near $s1 $s2]
      }
    }
    if {![llength $target]} continue
    lassign $target near s1 s2
    set before $drawn
    set pads [lmap box $own {
      lassign $box x1 y1 x2 y2
      expr {$x1 >= $s1 && $x2 <= $s2 && $y2 - $y1 < $strap_height / 2 ? $box : [continue]}
    }]
    set across [lmap box $every {
      lassign $box x1 y1 x2 y2
      expr {$x2 > min($edge, $s1) && $x1 < max($edge, $s2) ? $box : [continue]}
    }]
    foreach box $own {
      lassign $box x1 y1 x2 y2
      if {$y2 - $y1 != $strap_height || ($side < 0 ? $x1 : $x2) != $edge} continue
      set landing {}
      foreach pad $pads {
        lassign $pad p1 q1 p2 q2
        if {$q1 >= $y1 && $q2 <= $y2} {
          set landing $pad
          break
        }
      }
      set clear 1
      foreach other $across {
        lassign $other o1 c1 o2 c2
        if {[llength $landing] && $c1 >= $y1 && $c2 <= $y2 && $o1 >= $s1 && $o2 <= $s2} continue
        if {$c2 + $clearance > $y1 && $c1 - $clearance < $y2} {
          set clear 0
          break
        }
      }
      if {!$clear || (![llength $landing] && $template eq "NULL")} continue
      if {[llength $landing]} {
        lassign $landing p1 q1 p2 q2
        set far [expr {$side < 0 ? $p1 : $p2}]
        incr landed
      } else {
        set far [expr {$side < 0 ? $s1 : $s2}]
        odb::dbSBox_create $wire $template [expr {($s1 + $s2) / 2}] [expr {($y1 + $y2) / 2}] STRIPE
      }
      odb::dbSBox_create $wire $m8 [expr {min($edge, $far)}] $y1 [expr {max($edge, $far)}] $y2 STRIPE
      incr drawn
    }
    puts [format "%s joins at the column edge x = %.2f um: %d" $name [ord::dbu_to_microns $edge] [expr {$drawn - $before}]]
  }
}
puts "grid joins drawn: $drawn, $landed of them on stack pads"
check_power_grid -net VDD
check_power_grid -net VSS
