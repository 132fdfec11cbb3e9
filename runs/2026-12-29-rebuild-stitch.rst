Run rebuild-stitch
==================

Both levels built from a fresh clone with an empty build folder by one
``make signoff SIGNOFF_ARGS=--record``, with the scan stitch of commit
0b11aa9, which keeps a synchroniser's first stage off the end of the
``hclk`` run ahead of the lockup latch as well as off the chain ends.
The clone was made at commit df5c1cf.
Commit b5075eb, which takes the crossings row out of ``signoff/pending``,
was pulled into it after the placement and before the sign-off runs; it
changes no file that a flow stage reads.

Placement put ``u_csr.bus_reset_level`` last in the ``hclk`` run of
chain 7, with the ready synchroniser's first stage ahead of it:

.. code-block:: text

   7 193 {u_csr.configuration_in\[4\]$_DFF_P_} 1
   7 194 {u_csr.u_ready_sync.first$_DFF_P_} 0
   7 195 {u_csr.bus_reset_level$_DFF_P_} 1
   7 196 scan_lockup 0

No chain ends on a first stage.

Stage times
-----------

================  ============  ===============  ===========
stage             this run, s   rebuild-csr, s   peak memory
================  ============  ===============  ===========
synthesis         183           188              0.3 GB
floorplan         19            18               1.0 GB
power grid        154           155              3.1 GB
placement         1,192         1,282            1.9 GB
clock tree        2,618         2,717            3.8 GB
tree repair       212           252              3.0 GB
route             3,992         4,805            22.9 GB
repair            3,014         6,127            20.0 GB
closure           171           190              5.1 GB
final             184           231              3.2 GB
GDS               23            26               1.9 GB
================  ============  ===============  ===========

The frozen level took 3 h 16 min from the clean clone to its GDS.
The tree stage ran beside `make ci` in another clone (see below).
The repair's time is its sessions: extraction (61 s), the repair
(584 s), a first route session that stopped on DRT-1231 at
``u_bank0.s4_code[576]$_DFF_P_/SE``, a pin of a net it had not touched
(987 s), and a second one with that net added (1,382 s).

Flow
----

==============================  ===================  =================
                                this run             rebuild-csr
==============================  ===================  =================
balance buffers behind gates    198 in 71 chains     198 in 71 chains
free buffer steps kept          106                  106
port registers, tree session    -14.1 to +21.7 ps    -14.1 to +21.7 ps
                                at SS                at SS
macro clock lead at FF, tree    54.4, 37.1, 51.0,    the same
  repair (banks 0 to 3)         58.4 ps
global route, before repair     -52.4 / -86.6 ps     -52.4 / -86.6 ps
  (setup / hold WNS)
global route, after repair      -10.5 / -35.1 ps     -10.5 / -35.1 ps
hold buffers (route, repair)    2,990 and 790        2,990 and 781
after the reroute (extracted)   +14.4 setup,         +14.7 setup,
                                +4.5 SS hold,        +8.8 SS hold,
                                +5.3 FF hold         +4.6 FF hold
closure swaps                   0                    0
==============================  ===================  =================

The tree is the same as in run ``rebuild-csr``: the stitch changes only
scan wiring.

Sign-off
--------

.. code-block:: text

   PASS  crossings    5 of 5 items passed, 1242 s
   PASS  slack        36 of 36 items passed, 2308 s
   PASS  clocks       16 of 16 items passed, 3256 s
   SIGNOFF PASS snoop_filter: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  crossings    5 of 5 items passed, 228 s
   PASS  frozen       11 of 11 items passed, 405 s
   SIGNOFF PASS snoop_filter-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The first three lines and the first verdict are the frozen level's run,
the rest the ECO build's (the two runs' lines interleave in the log).
The record group wrote its figures to ``runs/signoff.csv`` for both
levels and compared none, as ``--record`` asks.
``make signoff`` ended with exit status 0 at 4 h 41 min.

==========================  =========================  =========================
item                        frozen level               ECO build
==========================  =========================  =========================
setup, functional           +14.4 ps at SS, +218.2     +10.7 ps at SS, +206.9
                            at TT, +297.0 at FF        at TT, +289.9 at FF
hold, both modes            +3.9 ps at SS, +9.0 at     +9.1 ps at SS, +11.4 at
                            TT, +5.4 at FF             TT, +6.2 at FF
setup, shift                +3.87 ns at SS             +3.85 ns at SS
clock pin slew              43.4 ps at TT              46.4 ps at TT
port skew, clk              26.8 ps at SS, 18.8 at     26.0 ps at SS, 22.2 at
                            TT, 20.7 at FF             TT, 23.4 at FF
port skew, hclk             71.8 ps at SS              72.7 ps at SS
static IR drop              1.23% VDD, 1.89% VSS       1.27% VDD, 1.89% VSS
placed cells, utilisation   114,372; 53.9%             the same
cell area, wire length      15,844 um2; 1.157 m        the same
==========================  =========================  =========================

Own checks
----------

.. code-block:: text

   frozen: ratio 14.67% against 15% (idle 3.037 mW, workload cells 20.700 mW)  POWER PASS
   frozen: compared 2058 bits over 8 chains, 0 errors  SCAN PASS
   frozen: SLVT share 0.13% against 35%  SLVT PASS
   frozen: netlist: 750 samples over 600 clk cycles, 0 unknown control outputs  XPROP PASS
   ECO: netlist: 114384 instances of 173 masters, 0 banned  BANNED PASS
   ECO: ratio 14.49% against 15% (idle 3.071 mW, workload cells 21.192 mW)  POWER PASS
   ECO: compared 2058 bits over 8 chains, 0 errors  SCAN PASS
   ECO: SLVT share 0.13% against 35%  SLVT PASS
   ECO: XPROP PASS

Each check also failed on its bad input (banned cells, SLVT, unknown
output, idle power).
The lines above are condensed from the log, one line a check.

The ECO
-------

The replace stage found no banned instance among 114,384.
At the late release's RC the setup stage took setup at SS from -29.2 ps
(TNS -106.0 ps, 11 endpoints) to +10.7 ps by 20 swaps (12 from RVT to
LVT, 8 from LVT to SLVT), with no cell added and no net routed again;
the hold stage found +6.2 ps at FF and changed nothing.
The ECO took 16 minutes to its GDS, against 68 minutes in run
``rebuild-csr``, whose setup and hold stages routed.
``make views`` wrote every view, one session per corner.

CI
--

``.ci/run`` in a fresh clone at commit b5075eb with an empty HOME, under
``nice -n 5`` beside the tree stage of this run, passed in 1,841 s.

.. image:: pictures/2026-12-29-rebuild-stitch-final.png
   :width: 50%

The frozen level's final layout of this run.
