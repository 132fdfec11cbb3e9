# clock tree
set cts_root_buffer BUFx12_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_sink_buffer {}
# The tree builder groups clock gates like macro pins, four to a leaf buffer by default, so the 219 gates
# took 56 leaves and 141 buffers that switch in idle (run fifth-pass). Twelve share a leaf within 80 um,
# the longest leaf wire of that run that a BUFx12 drove within the slew target.
set cts_gate_clustering {-macro_clustering_size 12 -macro_clustering_max_diameter 80}
# the chains that bring free registers and hclk to the median arrival toggle in idle, so they and the
# balance chains behind the gates use the small buffer
set clock_delay_buffer BUFx2_ASAP7_75t_L
set clock_delay_limit 60
# ps at the loads of a clock buffer, at the slowest corner with placement parasitics; run third-pass
# extracted a clock pin at 62.9 ps at TT under a target of 50, so this leaves the 60 ps limit a fifth
set clock_slew_target 45
# a gate is split by macro row and core half where a region holds this many of its registers
set gate_region_sinks 4
set sram_gate u_gate_sram
# the sram gate drives a clock buffer beside each macro of its column
set sram_gate_master ICGx4_ASAP7_75t_R
# ps at the fast corner, after ocv
set sram_clock_lead 30
set balance_tolerance 12
set balance_rounds 8
# delay of one balance buffer at the fast and the slow corner, ps, until the first chains measure it
set balance_buffer_delays {8 14}
# the tree builder's delay chains are taken out, so early branches may need up to about 150 ps at SS
set balance_chain_limit 12
# um from a gate to the driver of the net that it may move up to
set balance_reach 20
# Clock wire rc for aligning arrivals. On the final layout of run sixth-pass, the placement estimate at the
# platform's M5 rc put the register arrivals at SS up to 57 ps (rms 16.8) from the extracted ones, each
# taken from the mean, and the port registers 23 ps early on average. A third of M5's resistance at its
# capacitance came closest overall of the eight rc pairs tried (rms 10.7 ps, port registers 5.5 ps early).
set clock_alignment_rc {-resistance 0.0068 -capacitance 0.172}
# Port skew goal at placement, ps. With the fitted rc, the estimate of the port registers' offsets from the
# mean at SS differed from the extracted ones by -21.6 to +24.7 ps, which leaves the 62.5 ps limit about 13.
set port_skew_goal 25
# changes to the tree for port skew, each a buffer taken out or added
set port_skew_changes 30
set setup_margin 0
set hold_margin 10
set setup_repair_tns 20
set setup_repair_passes 10
set setup_repair_iterations 1000
# percent of the instances
set hold_repair_buffers 8
set hold_repair_passes 20

# routing
# the detailed router takes as many threads as the other stages; at twelve it needs about 26 GB
set route_threads $threads
# m1 holds the cell pins and rails, so signals route from m2
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set supply_layers {M8 M9}
set route_adjustment 0.25
set route_iterations 30
# ps of setup at global route: the clock-gate enables of run second-pass read 5.8 ps there and -57.8 ps
# in sign-off, with the capture clock 40 ps earlier and the enable 37 ps later once extracted
set route_setup_margin 60
# hold repair at global route, percent of the instances
set route_hold_buffers 6
set route_hold_passes 100
# ps of setup or hold at global route; hold misses on scan paths between branches that are far apart
# in arrival are left to the repair on the routed database
set route_slack_limit 90

# repair on the routed database, with extracted parasitics
# ps: run fourth-pass-repair read +7.3 ps here and -4.8 ps in sign-off after the reroute, on an input path
set repair_setup_margin 15
# ps: the slew repair, legalisation and reroute that followed the hold repair moved a scan path from at least
# +5 ps to -12.9 ps of hold at FF (run fifth-pass), so the margin covers 18 ps
set repair_hold_margin 20
# percent under the slew limit: the repair's Steiner estimates left 5 pins up to 4.5 ps over 320 ps
# in sign-off (run fourth-pass-repair)
set repair_slew_margin 10

# fill
# rows take the filler of their own threshold voltage
set fill_masters {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
