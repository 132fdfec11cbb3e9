# every master must have a timing view, or a banned cell would pass untimed
proc require_timing_views {lib_dir} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [[$inst getMaster] getName] 1
  }
  set untimed {}
  foreach master [dict keys $masters] {
    if {[get_lib_cells -quiet */$master] eq "" && ![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      lappend untimed $master
    }
  }
  if {[llength $untimed]} {
    error "masters without a Liberty view in $lib_dir: $untimed"
  }
}

proc describe {path} {
  format "%.1f %s %s" [sta::time_sta_ui [$path slack]] [get_full_name [[[$path path] start_path] pin]] \
    [get_full_name [$path pin]]
}

# slew and capacitance violators, counted from the tool's reports
proc slew_capacitance_violations {prefix} {
  set violations 0
  foreach option {-max_slew -max_capacitance} {
    report_check_types $option -violators > $prefix$option.rpt
    set stream [open $prefix$option.rpt]
    incr violations [regexp -all {VIOLATED} [read $stream]]
    close $stream
  }
  return $violations
}

# one line for a step of a stage: the judged side first, then the other
proc report_step {step side} {
  set other [expr {$side eq "max" ? "min" : "max"}]
  set names {max setup min hold}
  set line [format "%s: %s wns %.1f tns %.1f, %s wns %.1f at %s" $step [dict get $names $side] \
    [sta::time_sta_ui [sta::worst_slack_cmd $side]] [sta::time_sta_ui [sta::total_negative_slack_cmd $side]] \
    [dict get $names $other] [sta::time_sta_ui [sta::worst_slack_cmd $other]] $::corner]
  puts $::summary $line
  puts $line
}
