# design
set design snoop_filter
set design_json [expr {[info exists ::env(DESIGN_JSON)] ? $::env(DESIGN_JSON) : "design.json"}]
set ways [expr {[info exists ::env(WAYS)] ? $::env(WAYS) : 12}]
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/snoop_filter"}]
set report_dir $build_dir/reports
# the Makefile pins the count (FLOW_THREADS)
set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 12}]

# kit
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform_dir $flow_home/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set macro_master fakeram7_256x256
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set supply_volts {SS 0.63 FF 0.77 TT 0.70}

# synthesis
set synth_vts {L R}
set keep_modules {sf_bank}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
set abc_period_ps 1250
set abc_driver BUFx2_ASAP7_75t_L
set abc_load_ff 3.9

# floorplan
set utilization 0.52
set aspect 1.4
# repair buffers and taps, beyond the scan twins
set placed_growth 1.03
set die_margin 2.16
set macro_stack {u_sram0 u_sram1 u_sram2}
# each macro's lowest read pins sit at its lower edge on m4, too close to the macro below when the two abut;
# 23 steps of the 0.048 um placement grid, so that every gap stays wider than the halo
set macro_gap 1.104
set bank_columns {
  u_bank0 west MY
  u_bank1 centre_west R0
  u_bank2 centre_east MY
  u_bank3 east R0
}
set macro_halo 1.08
set mouth_depth 12.0
set tap_distance 25
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_sides {
  north {clk rst_n snoop_* response_*}
  west {update_* notice_* command_*}
  east {h* scan_*}
}

# power grid
set rail_width 0.018
set rail_pitch 0.54
set strap_width 0.12
set strap_pitch 1.08
set macro_strap_width 0.2
set mesh_width 1.6
set mesh_pitch 10.8
set mesh_max_cuts 2
# wide enough for the v6 and v8 spacing rules
set stack_cut_pitch 0.114
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# placement
set place_density 0.62
set place_dont_use {*_ASAP7_75t_SL}
set scan_chains 8
set scan_masters {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set lockup_master DLLx1
set scan_inverter INVx1
set scan_buffer BUFx2
set scan_out_gate AND2x2
set scan_strip 10.8
# flops of every chain kept beside the scan ports, where both of its ends lie
set scan_port_flops 64
set port_buffer BUFx4_ASAP7_75t_L

# timing
set sdc_func constraints/func.sdc
set sdc_shift constraints/shift.sdc
set sdc_flow constraints/flow.sdc
set setup_corner SS
set hold_corner FF
set worst_paths 5

# clock tree, routing and fill are read from a file of their own, so that a change there leaves the
# earlier stages standing
source flow/settings_back_end.tcl
