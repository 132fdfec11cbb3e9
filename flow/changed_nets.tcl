# The placement of every cell, recorded before edits, the legaliser that moves only new and changed cells,
# and the nets whose pins the edits changed or moved. The repair stage and the ECO stages use them to route
# again only those nets.

# a threshold-voltage swap keeps the footprint
proc footprint {inst} {
  regsub {_(R|L|SL)$} [[$inst getMaster] getName] {} name
  return $name
}

proc physical {inst} {
  regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]
}

proc place_of {inst} {
  list [footprint $inst] {*}[$inst getLocation] [$inst getOrient]
}

proc record_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [place_of $inst]
  }
  return $places
}

proc kept_place {places inst} {
  set name [$inst getName]
  expr {[dict exists $places $name] && [dict get $places $name] eq [place_of $inst]}
}

# cells that kept their place and footprint are locked, so only new and resized cells move
proc legalize_changed {places} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[kept_place $places $inst] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# nets with a new, moved or resized cell on them, by name
proc changed_nets {places} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[physical $inst] || [kept_place $places $inst]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed [$net getName] $net
      }
    }
  }
  return $changed
}
