Run eco-trial
=============

The final database of run ``fifth-pass-repair`` (RTL b7ac170) taken
through the ECO stages of the late kit release by ``make eco`` at commit
f0da031, at 3 threads.
The release was derived by ``make late-release``.
The frozen final database, netlist, DEF, GDS and synthesised netlist
were linked read only into the build folder, so ``ECO_START`` kept its
default.
Sign-off then ran the timing group on the result with
``signoff/snoop_filter-eco.toml``, which reads the release's Liberty and
extraction rules.

Banned instances
----------------

The replace stage found none:

.. code-block:: text

   database build/snoop_filter/final.odb, release build/late_release: 0 banned instances of 121073, taps and fill left out
   replace: no cell moved or changed footprint, no net routed

=====================================  ====  ====  ====  ===================
banned cells                           L     R     SL    replacement
=====================================  ====  ====  ====  ===================
0.33x, others left (12 functions)      0     0     0     next larger drive
0.33x, none left (18 functions)        0     0     0     network
clock gates                            0     0     0     LVT gate
=====================================  ====  ====  ====  ===================

No clock gate, larger drive or network was therefore placed.

Repair
------

The release's rules cost setup at SS on the check stages and on the
issue-side enables, as in run ``late-rc-timing``.
The setup stage swapped threshold voltages along the worst paths of the
45 endpoints under the 10 ps margin:

.. code-block:: text

   before: setup wns -33.8 tns -168.1, hold wns 15.1 at SS
   swap _153463_ INVx2_ASAP7_75t_R to INVx2_ASAP7_75t_L, endpoint u_bank2.s4_writes$_DFF_P_/D -33.8 to -8.9
   swap _153472_ AND3x1_ASAP7_75t_R to AND3x1_ASAP7_75t_L, endpoint u_bank2.s4_writes$_DFF_P_/D -8.9 to -7.9
   swap place6831 BUFx6f_ASAP7_75t_R to BUFx6f_ASAP7_75t_L, endpoint u_bank2.s4_writes$_DFF_P_/D -7.9 to 1.7
   ...
   swapped R to L: 11
   swapped L to SL: 18
   swapped cells: 29
   slew and capacitance violations at SS: 0
   slvt 27 of 121073 instances 0.02%
   after: setup wns 10.0 tns 0.0, hold wns 15.1 at SS
   setup: no cell moved or changed footprint, no net routed

=====================  =====  ==================================================
change                 cells  masters
=====================  =====  ==================================================
RVT to LVT             11     buffers (5), AO21 (2), AND3, INV, NAND2, OR3
LVT to SLVT            18     OR3, OR4 and OR5 (9), buffers (3), AND4 and AND5
                              (3), AO21, AO221, OA31
resized                0
buffers added          0
nets routed again      0
=====================  =====  ==================================================

Fifteen of the 45 endpoints took swaps of their own, and the others rose
with the cells that they share.
Six swaps are on bank 2's ``s4_writes`` path and four each on bank 0's
``s4_writes`` and address gate.
The rest are on bank 3's ``s4_writes``, the ``ecc_syndrome`` bits of
banks 0 and 3, the address gates of banks 1, 2 and 3, bank 2's
``decide_status``, bank 1's ``s4_target[0]``, victim entry 15's gate and
replay entry 0's lookup gate.
No register, clock gate or clock buffer was swapped.
Sizing was not needed.
The hold stage found hold met at FF (+12.5 ps) and no slew or capacitance
violation, and changed nothing.
The fill stage placed no filler.
The final DEFs of the frozen layout and of the ECO differ in 29 lines,
each a component's master, and in none once the threshold-voltage suffix
is taken out.

Results
-------

The kit's figures are those of run ``late-rc-timing`` (sign-off of run
``fifth-pass-repair``); the others come from this run's own timing, one
corner a session with the release's extraction, and from sign-off.

===================================  ======  ===============  ==============  ============
figure (ps)                          kit     release, before  release, after  sign-off
===================================  ======  ===============  ==============  ============
setup at SS                          +2.8    -33.8            +10.0           +10.0
setup at FF                          +270.2  +258.3           +258.3          +258.3
hold at SS                           +12.6   +15.1            +15.1           +15.1
hold at FF                           +12.4   +12.5            +12.5           +12.5
setup endpoints failing at SS        0       17               0
bank 0 check stage, setup at SS      +24.5   -21.1            +10.4
bank 1 check stage, setup at SS      +23.1   -5.2             +10.0
bank 2 check stage, setup at SS      +2.8    -33.8            +22.5
bank 3 check stage, setup at SS      +27.4   -9.0             +14.7
bank 2 check stage, hold at FF       +19.1   +17.3            +17.3
slew, capacitance, fanout            pass    0                0
SLVT instances                       9       9                27
===================================  ======  ===============  ==============  ============

``signoff run signoff/snoop_filter-eco.toml --only timing -j 3`` passed
every item of the timing group in both modes at SS, TT and FF, with the
release's Liberty and rules, and took 78 minutes:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 2572 s
   PASS  parasitics   3 of 3 items passed, 2576 s
   PASS  slack        36 of 36 items passed, 2579 s
   PASS  corners      17 of 17 items passed, 2595 s
   PASS  exceptions   3 of 3 items passed, 4707 s
   PASS  constrained  19 of 19 items passed, 4708 s
   PASS  clocks       16 of 16 items passed, 4708 s
   PASS  sdc          23 of 23 items passed, 4708 s
   figures: period_ns=1.25 setup_slack_ns=0.010021 hold_slack_ns=0.012526 timed_endpoints=64552 exceptions=6 excepted_endpoints=302 max_delays_ns=1.25
   SIGNOFF PARTIAL snoop_filter-eco (not signed off): 8 passed; not run: lock, design, bench, ...

At TT sign-off read setup +176.5 ps and hold +22.4 ps.
In mode ``shift`` hold is the same at every corner and setup is at least
3.83 ns.
Sign-off's slack equals the stages' own to 0.1 ps at SS and FF.

``signoff run signoff/snoop_filter-eco.toml --only frozen`` passed all 11
items (outline, pins, pin order, ports, placement, clock tree, logic, and
V7, M8, V8 and M9) in 12 minutes, with 29 cells resized and none added,
removed or moved, and no net rerouted.

The project's checks passed on the ECO's netlist and DEF:

.. code-block:: text

   BANNED PASS no instance of the 100 banned cells
   LINK PASS SS: build/snoop_filter-eco/final.v links with the SS Liberty of build/late_release, 121073 instances
   LINK PASS FF: build/snoop_filter-eco/final.v links with the FF Liberty of build/late_release, 121073 instances
   LINK PASS TT: build/snoop_filter-eco/final.v links with the TT Liberty of build/late_release, 121073 instances
   RVT 88167, LVT 32867, SLVT 27, other (macros) 12
   SLVT share 0.02% against 35%

The stages took 45 minutes, most of it in the four timing sessions (4.6
to 7.7 minutes and 4.6 GB each), the setup session (7.7 minutes, 4.6 GB)
and the three extractions (2 minutes and 1.4 GB each).

Trials
------

``repair_timing -sequence vt_swap`` on the final database stopped with a
segmentation fault in its first move:

.. code-block:: text

   2# grt::GlobalRouter::addDirtyNet(odb::dbNet*) in /usr/local/bin/openroad.bin
   3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*) in /usr/local/bin/openroad.bin
   4# odb::dbInst::swapMaster(odb::dbMaster*) in /usr/local/bin/openroad.bin

The same happened on the small test design, where it went away once
``global_route -start_incremental`` had run first.
A global route of the whole design only to swap threshold voltages was
not wanted, so the setup stage swaps cells itself and keeps the SPEF of
every net.
A ``swapMaster`` in the replace stage also crashed while the release's
Liberty was loaded, since the banned master had no timing view there,
so that stage reads the installed kit.

A first setup trial passed the margin to ``find_timing_paths`` in seconds
rather than ps, so it repaired only the 17 failing endpoints (26 cells,
+0.9 ps at SS).
It was stopped, and the run above repeated the stages from the setup
stage on.

Not checked
-----------

Sizing, hold buffers, the slew and capacitance repair and the routing of
changed nets did not run on the full design, since nothing there needed
them.
They ran only in ``make eco-test`` on the small design of the test
netlist, where the replacement routed 10 nets and the sizing 3, each
without a violation.
On the full design the incremental detailed route after such an edit is
untried, and the two ways of it that run ``fourth-pass-repair`` tried
stalled or stopped with DRT-1231.

The GDS was written but not checked by DRC or LVS, and neither the views,
power, IR drop nor the groups of sign-off other than timing and the
frozen check ran.
The swap is judged at SS alone; hold at FF was only measured afterwards,
where it had not moved.
The kit's extraction was not repeated in this run.
