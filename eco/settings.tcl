source flow/settings.tcl
# beside the frozen level's sign-off run, which takes six jobs
set threads 6

proc env_or {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

# release, start and checkpoints
set release [env_or LATE_RELEASE build/late_release]
set lib_dir $release/lib/NLDM
set rules $release/rcx_patterns.rules
set layer_rc $release/setRC.tcl
set eco_start [env_or ECO_START $build_dir/final.odb]
set eco_dir [env_or ECO_DIR build/snoop_filter-eco]
set report_dir $eco_dir/reports
set eco_sdc [env_or ECO_SDC $sdc_func]
file mkdir $report_dir

# replacement of banned cells
set eco_networks eco/networks.txt
set eco_clock_gate_vt L

# repair
# The flow bars SDF* because its scan swap adds them, and a threshold-voltage swap of a scan flop is
# wanted here. Clock gates stay out, since a faster gate moves its branch of the tree.
set eco_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*}
# ps at SS, against the drift between this session's extraction and sign-off's
set eco_setup_margin 10
# ps at FF, for the hold repair if one is needed
set eco_hold_margin 5
set eco_setup_passes 10
set eco_hold_calls 3
set eco_swap_limit 5000
set eco_slvt_limit 0.35

# routing of changed nets: a design over this many instances needs this much free memory before the
# detailed router starts
set eco_route_small 10000
set eco_route_free_gb 28
set eco_route_wait_minutes 90
