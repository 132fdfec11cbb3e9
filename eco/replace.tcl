source eco/settings.tcl
# The old masters must keep their timing views while they are swapped, so this stage reads the installed
# kit and takes from it only cells that the release keeps.
set lib_dir $platform_dir/lib/NLDM
source flow/kit.tcl
source eco/edit.tcl
read_db $eco_start
source eco/rc.tcl
set block [ord::get_db_block]

# banned cells and the functions with no cell left
set banned {}
set stranded {}
set stream [open $release/banned.txt]
foreach line [split [read $stream] \n] {
  switch [lindex $line 0] {
    cell { dict set banned [lindex $line 1] 1 }
    stranded { set stranded [lrange $line 2 end] }
  }
}
close $stream
if {[dict size $banned] == 0} {
  error "no banned cell listed in $release/banned.txt"
}

# replacement networks, checked against the Liberty functions by eco/check_networks.py
set networks {}
set stream [open $eco_networks]
foreach line [split [read $stream] \n] {
  if {![regexp {^(\w+):\s*(.+)$} $line -> function cells]} continue
  set network {}
  foreach cell [split $cells ";"] {
    set pins {}
    foreach pair [lrange $cell 1 end] {
      lassign [split $pair =] pin net
      dict set pins $pin $net
    }
    lappend network [lindex $cell 0] $pins
  }
  dict set networks $function $network
}
close $stream
foreach function $stranded {
  if {![dict exists $networks $function]} {
    error "no network in $eco_networks for $function"
  }
}

proc split_name {master} {
  if {![regexp {^([A-Z0-9]+?)x(p?[0-9]+(p[0-9]+)?f?(DC)?)_ASAP7_75t_(R|L|SL)$} $master -> function drive - - vt]} {
    error "cannot split $master into function, drive and threshold voltage"
  }
  list $function $drive $vt
}

proc drive_value {drive} {
  regsub {f|DC} $drive {} drive
  regsub {^p} $drive {0.} drive
  regsub {p} $drive {.} drive
  return $drive
}

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL" || [get_lib_cells -quiet */$name] eq "" || [dict exists $::banned $name]} {
    error "$name has no LEF or no Liberty view, or the release bans it"
  }
  return $master
}

# the next larger drive of the same function and threshold voltage that the release keeps
proc larger_drive {master} {
  lassign [split_name $master] function drive vt
  set best ""
  foreach cell [get_lib_cells -quiet */${function}x*_ASAP7_75t_$vt] {
    set name [get_name $cell]
    if {[catch {split_name $name} parts] || [lindex $parts 0] ne $function ||
        [dict exists $::banned $name] || [drive_value [lindex $parts 1]] <= [drive_value $drive]} continue
    if {$best eq "" || [drive_value [lindex $parts 1]] < [drive_value [lindex [split_name $best] 1]]} {
      set best $name
    }
  }
  if {$best eq ""} {
    error "no larger drive of $master in the release"
  }
  return $best
}

# The network's cell that drives Y takes the old name, the others and the inner nets a suffix. All start on
# the old cell's place and are spread by the legalisation.
proc replace_by_network {inst network vt} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set index 0
  foreach {base pins} $network {
    set master [find_master ${base}_ASAP7_75t_$vt]
    set cell_name [expr {"Y" in [dict values $pins] ? $name : "${name}_eco[incr index]"}]
    set cell [odb::dbInst_create $block $master $cell_name]
    $cell setOrient $orient
    $cell setLocation {*}$location
    $cell setPlacementStatus PLACED
    dict for {pin net} $pins {
      if {![dict exists $nets $net]} {
        dict set nets $net [odb::dbNet_create $block ${name}_eco_$net]
      }
      [$cell findITerm $pin] connect [dict get $nets $net]
    }
  }
}

# banned instances by function and threshold voltage
set found {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $banned $master]} {
    lappend found $inst
  }
}
set cells 0
foreach inst [$block getInsts] {
  if {![physical $inst]} {
    incr cells
  }
}
set summary [open $report_dir/replace.txt w]
puts $summary "database $eco_start, release $release: [llength $found] banned instances of $cells, taps and fill left out"
set counts {}
foreach inst $found {
  lassign [split_name [[$inst getMaster] getName]] function drive vt
  dict incr counts "$function $vt"
}
foreach key [lsort [dict keys $counts]] {
  puts $summary "banned $key [dict get $counts $key]"
}

if {[llength $found]} {
  start_edits
  foreach inst $found {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    lassign [split_name $master] function drive vt
    if {$function eq "ICG"} {
      set replacement [regsub {_SL$} $master _$eco_clock_gate_vt]
      $inst swapMaster [find_master $replacement]
    } elseif {$function in $stranded} {
      set replacement [join [lmap {base pins} [dict get $networks $function] {set base}] " + "]
      replace_by_network $inst [dict get $networks $function] $vt
    } else {
      set replacement [larger_drive $master]
      $inst swapMaster [find_master $replacement]
    }
    puts $summary "replaced $name $master by $replacement"
  }
  global_connect
  legalize
}

set left {}
foreach inst [$block getInsts] {
  if {[dict exists $banned [[$inst getMaster] getName]]} {
    lappend left [$inst getName]
  }
}
if {[llength $left]} {
  error "banned instances left: $left"
}
close $summary
route_changed replace
write_db $eco_dir/replaced.odb
puts "replace: [llength $found] banned instances replaced"
