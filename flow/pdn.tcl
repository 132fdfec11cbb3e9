source flow/settings.tcl
source flow/kit.tcl
read_db $build_dir/floorplan.odb
set block [ord::get_db_block]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# m9 phase that keeps the channel edges and the seams between abutting macros midway between
# straps, since a strap across a halo edge loses its stacks to the macro grid there, and the rows at
# those edges hold the capture registers
set core_left [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set core_right [ord::dbu_to_microns [[$block getCoreArea] xMax]]
set spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend spans [list [ord::dbu_to_microns [[$inst getBBox] xMin]] [ord::dbu_to_microns [[$inst getBBox] xMax]]]
  }
}
set edges {}
foreach span $spans {
  lassign $span left right
  foreach edge [list [expr {$left - $macro_halo}] [expr {$right + $macro_halo}]] {
    set open [expr {$edge > $core_left && $edge < $core_right}]
    foreach other $spans {
      if {$edge > [lindex $other 0] - $macro_halo && $edge < [lindex $other 1] + $macro_halo} {
        set open 0
      }
    }
    if {$open} {
      lappend edges $edge
    }
  }
  foreach other $spans {
    if {abs($right - [lindex $other 0]) < 0.001} {
      lappend edges $right
    }
  }
}
set edges [lsort -real -unique $edges]
set strap_spacing [expr {$mesh_pitch / 2}]
set mesh_offset 0
set best_clearance 0
for {set step 0} {$step < round($strap_spacing * 100)} {incr step} {
  set offset [expr {$step / 100.0}]
  set clearance $strap_spacing
  foreach edge $edges {
    set phase [expr {fmod($edge - $core_left - $offset + 100 * $strap_spacing, $strap_spacing)}]
    set clearance [expr {min($clearance, $phase, $strap_spacing - $phase)}]
  }
  if {$clearance > $best_clearance} {
    set best_clearance $clearance
    set mesh_offset $offset
  }
}
puts [format "m9 offset %.2f um, edges at %s um are %.2f um from the nearest strap centre" $mesh_offset \
  [lmap edge $edges {format %.2f $edge}] $best_clearance]

# m8 straps lie between the rails, clear of the stacks that rise from the rails to m9
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M8 -width $strap_width -pitch $strap_pitch -offset [expr {$rail_pitch / 4}] \
  -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $mesh_pitch -offset $mesh_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns $mesh_max_cuts -cut_pitch $stack_cut_pitch
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $stack_cut_pitch

# over the macros the m8 straps lie between the m4 supply pins, which rise to m9 in stacks; the halo
# stays on the pin side only, so that straps near the seam of the centre columns keep their stacks
set pin_pitch 0.768
foreach {side orientations halo} [list \
  west {R0 MX} [list $macro_halo $macro_halo 0 $macro_halo] \
  east {MY R180} [list 0 $macro_halo $macro_halo $macro_halo]] {
  define_pdn_grid -name macro_$side -macro -cells $macro_master -orient $orientations -halo $halo -grid_over_boundary
  add_pdn_stripe -grid macro_$side -layer M8 -width $macro_strap_width -pitch $pin_pitch -offset 0.24
  # a stack across the whole width of the m9 strap leaves m7 pads wider than the layer's 0.64 um limit
  add_pdn_connect -grid macro_$side -layers {M4 M9} -cut_pitch $stack_cut_pitch -max_columns $mesh_max_cuts
  add_pdn_connect -grid macro_$side -layers {M8 M9} -cut_pitch $stack_cut_pitch
}

pdngen -failed_via_report $report_dir/pdn_failed_vias.rpt

# The generator ends every m8 strap at the last m9 strap of its net, so each macro column and each channel
# was a grid of its own below the north band, fed only along its m9 straps. Bumps at 50 um that missed a
# column on one rail then left 11% drop on VDD and 15.5% on VSS at its bottom macro (run ir-sources). The
# macro straps are carried to the edges of their column, so two abutting columns share them, and across
# the halo to the first channel strap of their net where no m8 of the other net lies in the way.
set m8 [[ord::get_db_tech] findLayer M8]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]}}]
set halo [ord::microns_to_dbu $macro_halo]
set clearance [ord::microns_to_dbu 0.2]
set overlap [ord::microns_to_dbu 0.5]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set other [$block findNet [expr {$name eq "VDD" ? "VSS" : "VDD"}]]
  set wire [lindex [$net getSWires] 0]
  set straps {}
  set template NULL
  set stripes {}
  foreach box [$wire getWires] {
    if {[$box isVia]} {
      if {$template eq "NULL" && [$box getBlockVia] ne "NULL" && [[[$box getBlockVia] getBottomLayer] getName] eq "M8"} {
        set template [$box getBlockVia]
      }
      continue
    }
    set layer [[$box getTechLayer] getName]
    if {$layer eq "M9" && [$box getDY] > [ord::microns_to_dbu 100]} {
      lappend straps [list [$box xMin] [$box xMax]]
    } elseif {$layer eq "M8"} {
      lappend stripes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  # m8 of the other net, by the micron rows that it covers
  set blocked {}
  foreach box [[lindex [$other getSWires] 0] getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
      for {set row [expr {([$box yMin] - $clearance) / 1000}]} {$row <= ([$box yMax] + $clearance) / 1000} {incr row} {
        dict lappend blocked $row [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set joined 0
  set bridged 0
  foreach stripe $stripes {
    lassign $stripe x1 y1 x2 y2
    set centre [expr {($x1 + $x2) / 2}]
    foreach macro $macros {
      if {$centre < [$macro xMin] || $centre > [$macro xMax] || $y1 < [$macro yMin] || $y2 > [$macro yMax]} continue
      foreach side {left right} {
        set edge [expr {$side eq "left" ? [$macro xMin] : [$macro xMax]}]
        set sign [expr {$side eq "left" ? -1 : 1}]
        set end [expr {$side eq "left" ? $x1 : $x2}]
        set neighbour 0
        foreach next $macros {
          if {abs(($side eq "left" ? [$next xMax] : [$next xMin]) - $edge) < 10 && [$next yMin] == [$macro yMin]} {
            set neighbour 1
          }
        }
        set reach [expr {$edge + $sign * ($neighbour ? $overlap : 0)}]
        set via_x {}
        if {!$neighbour} {
          # nearest strap of the net past the halo
          set best {}
          foreach strap $straps {
            lassign $strap s1 s2
            set near [expr {$side eq "left" ? $edge - $s2 : $s1 - $edge}]
            if {$near >= $halo && $near < [ord::microns_to_dbu 6] && (![llength $best] || $near < [lindex $best 0])} {
              set best [list $near $s1 $s2]
            }
          }
          if {[llength $best]} {
            lassign $best near s1 s2
            set far [expr {$side eq "left" ? $s1 : $s2}]
            set free 1
            set near_boxes [concat {*}[lmap row [lsort -unique [list [expr {$y1 / 1000}] [expr {$y2 / 1000}]]] {
              expr {[dict exists $blocked $row] ? [dict get $blocked $row] : [continue]}
            }]]
            foreach box $near_boxes {
              lassign $box b1 c1 b2 c2
              if {$c2 + $clearance > $y1 && $c1 - $clearance < $y2 &&
                  $b2 > min($far, $edge) && $b1 < max($far, $edge)} {
                set free 0
                break
              }
            }
            if {$free} {
              set reach $far
              set via_x [expr {($s1 + $s2) / 2}]
            }
          }
        }
        if {$sign * ($reach - $end) > 0} {
          odb::dbSBox_create $wire $m8 [expr {min($reach, $end)}] $y1 [expr {max($reach, $end)}] $y2 STRIPE
          incr joined
        }
        if {$via_x ne "" && $template ne "NULL"} {
          odb::dbSBox_create $wire $template $via_x [expr {($y1 + $y2) / 2}] STRIPE
          incr bridged
        }
      }
      break
    }
  }
  puts "$name: $joined m8 straps carried to their column edges, $bridged joined to a channel strap"
}
check_power_grid -net VDD
check_power_grid -net VSS
write_db $build_dir/pdn.odb
