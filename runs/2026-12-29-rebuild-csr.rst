Run rebuild-csr
===============

Both levels built from a fresh clone with an empty build folder by one
``make signoff SIGNOFF_ARGS=--record``, after the CSR change of commit
534f524 (an armed injection and its unsent done report are dropped while
the ``clk`` side sees ``hresetn``).
The clone was made at 534f524; commits a1540ed (documents) and 181c361
(bench run ``inject_reset``) were pulled into it during the route, and
change no file that a flow stage reads.
It is the first routed build with the tree stage's timer fix of commit
3ee8d63.

Stage times
-----------

================  ============  ============  ===========
stage             this run, s   closure, s    peak memory
================  ============  ============  ===========
synthesis         188           205           0.3 GB
floorplan         18            19            1.0 GB
power grid        155           183           3.1 GB
placement         1,282         1,477         1.9 GB
clock tree        2,717         2,106         3.8 GB
tree repair       252           204           3.0 GB
route             4,805         3,825         23.2 GB
repair            6,127         3,445         20.1 GB
closure           190           247           5.1 GB
final             231           288           3.2 GB
GDS               26            26            1.9 GB
================  ============  ============  ===========

The frozen level took 4 h 27 min from the clean clone to its GDS.
The route ran beside the function group of sign-off (mutants and
coverage at 3 jobs).
The repair's time is its sessions: extraction (68 s), the repair
(584 s), three route sessions that each stopped on DRT-1231 on a pin of a
net they had not touched (``u_bank0.s4_code[63]`` SI and
``u_ingress.g_bank[1].g_snoop_position[2].set[5]`` SE, then
``u_ingress.g_bank[1].g_update_position[2].slot[34]`` SE, then
``u_bank1.sram_write_data[35]`` D), and the last session, which routes
every net again from the kept guides (2,417 s).

Flow
----

==============================  ===================  =================
                                this run             closure
==============================  ===================  =================
balance buffers behind gates    198 in 71 chains     265 in 147 chains
free buffer steps kept          106                  17
port registers, tree session    -14.1 to +21.7 ps    +29.7 ps latest
                                at SS                at SS
global route, before repair     -52.4 / -86.6 ps     -61.9 / -57.6 ps
  (setup / hold WNS)
global route, after repair      -10.5 / -35.1 ps     +21.9 / -15.0 ps
hold buffers (route, repair)    2,990 and 781        1,173 and 1,122
after the reroute (extracted)   +14.7 setup,         +16.1 setup,
                                +8.8 SS hold,        +6.5 SS hold,
                                +4.6 FF hold         +1.7 FF hold
closure swaps                   0                    0
==============================  ===================  =================

With the timer fix the tree stage read the port registers as a fresh
session does, and sign-off then measured them within 30.5 ps of the
mean at SS, against 83.7 ps in run ``closure``.
The route stage started from a worse hold miss than in run
``closure`` and inserted more hold buffers, and the final layout has
114,351 placed cells against 111,178.

Sign-off of the frozen level
----------------------------

.. code-block:: text

   FAIL  crossings    4 of 5 items passed, 445 s
           fail synchroniser/u_csr.clk_ready_level: u_csr.clk_ready_level to u_csr.u_ready_sync.first: stage 1 of 2 (u_csr.u_ready_sync.first) must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup, u_csr.ready_synced
   PASS  slack        36 of 36 items passed, 2204 s
   FAIL  clocks       16 of 17 items passed, 3384 s
           fail pending/port_skew/func/SS/clk: nothing fails under the pending row snoop_filter:clocks:port_skew/func/SS/clk: remove the row
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL snoop_filter (not signed off): 26 passed; failed: crossings, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

==========================  ===========================================
item                        figure
==========================  ===========================================
setup, functional           +14.9 ps at SS, +219.4 at TT, +296.1 at FF
hold, both modes            +9.7 ps at SS, +9.9 at TT, +4.8 at FF
setup, shift                +3.87 ns at SS
clock pin slew              45.0 ps at TT (limit 60)
port skew, clk              30.5 ps at SS, 18.8 at TT, 20.6 at FF
                            (limit 62.5)
port skew, hclk             72.1 ps at SS (limit 250)
static IR drop              1.25% on VDD, 1.89% on VSS
placed cells                114,351; utilisation 53.9%
cell area, wire length      15,841 um2; 1.156 m
synthesised cells           97,528 (14,646 registers)
==========================  ===========================================

The clock group failed only because the port-skew row of
``signoff/pending`` no longer had a miss under it; the row is removed.
The crossings miss is a fault of the scan stitch.
The new ``hclk`` flop ``u_csr.bus_reset_level`` changed the stitch
order, so that the ``hclk`` run of chain 7 ended on the first stage of
the ready synchroniser, which then drove the lockup latch:

.. code-block:: text

   7 194 {u_csr.bus_reset_level$_DFF_P_} 0
   7 195 {u_csr.u_ready_sync.first$_DFF_P_} 1
   7 196 scan_lockup 0

The stitch kept first stages off the end of each chain but not off the
end of the ``hclk`` run.
Commit 0b11aa9 applies the same rule there.
A placement of this run's power-grid database up to the stitch, in a
scratch folder at 3 threads, then gives
``u_csr.u_ready_sync.first`` at 194 and ``u_csr.bus_reset_level`` at 195,
ahead of the latch.
No layout has been built with the new stitch, so the miss stands in
``signoff/pending``.

Own checks of the frozen level
------------------------------

.. code-block:: text

   workload standard-cell power 20.695 mW (sequential 6.994, combinational 8.573, clock 5.128; macros 14.952 mW not counted)
   idle power 3.036 mW (cells 1.490, macros 1.547)
   ratio 14.67% against 15%, 394273 pins annotated, 1159 open outputs propagated, parasitics extract, Liberty /opt/orfs/flow/platforms/asap7/lib/NLDM
   POWER PASS
   compared 2058 bits over 8 chains, 0 errors
   SCAN PASS
   netlist: 750 samples over 600 clk cycles, 0 unknown control outputs (compile 10 s, run 11 s)
   XPROP PASS
   SLVT share 0.12% against 35%
   SLVT PASS
   floorplan checks passed

Each check also failed on its bad input.
The idle ratio rose from 14.46% (run ``closure``) to 14.67%; the clock
group of the workload rose from 4.983 to 5.128 mW with the extra buffers.

The ECO
-------

The replace stage found no banned instance among 114,363.
At the late release's RC the setup stage went from -29.4 ps (TNS
-100.9 ps) to +10.3 ps at SS by 23 swaps (15 from RVT to LVT, 8 from LVT
to SLVT), and the hold stage from -1.2 ps to +5.6 ps at FF.
Sign-off counts 66 cells added, 23 resized and 236 nets routed again.
The ECO's own checks passed: no banned cell in netlist or layout (and
the check fails on its bad input), SLVT share 0.13%, idle power 14.49%
with the release's Liberty and rules, scan shift of 2,058 bits and no
unknown output.
``make views`` wrote every view, one session per corner.

.. code-block:: text

   FAIL  crossings    4 of 5 items passed, 353 s
   PASS  clocks       17 of 17 items passed, 4008 s
   PASS  frozen       11 of 11 items passed, 370 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL snoop_filter-eco (not signed off): 28 passed; failed: crossings; not applicable: antenna, rebuilt, levels, faults, record

The crossings item is the same as the frozen level's.
At the release's RC, setup is +10.5 ps at SS, hold +12.0 ps at SS,
+13.2 at TT and +5.6 at FF, port skew 29.7 ps at SS, and IR drop 1.29%
on VDD and 1.89% on VSS.
This run wrote the first ``snoop_filter-eco`` rows of
``runs/signoff.csv``, and renewed those of ``snoop_filter``.

.. image:: pictures/2026-12-29-rebuild-csr-final.png
   :width: 50%

The frozen level's final layout of this run.
