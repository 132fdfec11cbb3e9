Run sixth-pass
==============

RTL b7ac170 on the placement of run ``fourth-pass``, with the clock tree
of commit 4094f85, at 4 threads (8 in detailed routing).
The tree was built by a working copy that differed from that commit
only in how it said the same thing: a balance margin of -1000 ps, which
sent every chain behind its gate as the commit's code does, and the same
clustering option.
No chain ahead of a gate was found in the built tree.

Cause
-----

Run ``fifth-pass`` missed the idle limit by 0.29 mW, and two parts of the
clk tree ahead of the gates accounted for more than that.
The balance had put 213 small buffers ahead of 110 gates, because at the
tree stage those gates' enables lacked 80 ps of setup after giving up
the chains' delay.
That slack was measured before any timing repair, and it foretold little:
on the same gates it rose by 118 ps at the median between the tree and
sign-off, and the worst gate lost 31.5 ps.
At sign-off 103 of the 110 enables still kept 40 ps after giving up the
chains' delay (14 ps a buffer at SS), so the chains could have gone
behind.

The tree builder also treats clock gates like macro pins and groups them
four to a leaf buffer by default:

.. code-block:: text

   [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 168.0 um.
   [INFO CTS-0019]  Total number of sinks after clustering: 30.

So 219 gates took 56 leaves, most driving one to four gates over 20 to
80 um of wire, and 141 tree buffers in all.

Fix
---

Every balance chain now goes behind its gate, and the timing repair after
the tree makes up the enables' loss.
Up to twelve gates within 80 um share a leaf (``-macro_clustering_size 12
-macro_clustering_max_diameter 80``), 80 um being the longest leaf wire
of run ``fifth-pass`` that a BUFx12 drove within the slew target.
The leaves fell to 10 in the north band, 7 in channel 0 and 3 in
channel 1 (30, 19 and 7 before).

Clock tree
----------

The tree took 6,031 s and its repair 618 s.
All 279 balance chains (446 buffers) went behind their gates.
The enables then missed setup before the repair, which closed them:

=======================  ==========================  ==========================
figure                   fifth-pass                  sixth-pass
=======================  ==========================  ==========================
setup before repair      -145.2 ps, 293 endpoints    -167.6 ps, 261 endpoints
setup after repair       +1.6 ps                     +0.7 ps
hold before repair       -122.5 ps                   -92.9 ps
hold buffers             4,513                       5,235
hold after repair        -94.3 ps                    -45.9 ps
least macro clock lead   43.2 ps at FF               31.0 ps at FF
=======================  ==========================  ==========================

The worst enables before the repair were the egress slot gates and the
bank address gates:

.. code-block:: text

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -167.597 |   -67402.4 |   -12562.5 |    261 | u_egress.g_bank\[3\].g_slot\[1\].u_gate.u_cell/ENA
      10* |       0 |       8 |        1 |      0 |     0 |    +0.0% | -142.395 |   -67221.8 |    -9434.4 |    261 | u_bank0.u_gate_address.u_cell/ENA

Cells of the clk tree ahead of the gates, counted from the port:

=============  ==========  ==========
cell           fifth-pass  sixth-pass
=============  ==========  ==========
BUFx2          269         55
BUFx4          30          16
BUFx8          40          14
BUFx12         71          78
=============  ==========  ==========

Idle power was estimated at the tree stage with the same script and idle
activity as the sign-off check, at TT with placement parasitics.
On the tree of run ``fifth-pass`` that estimate gave 3.47 mW, against
3.44 mW from the extracted final layout.

.. code-block:: text

   fifth-pass   Clock  8.14e-04  8.39e-04  1.42e-05  1.67e-03  48.1%   Total 3.47e-03
   sixth-pass   Clock  5.67e-04  7.00e-04  1.44e-05  1.28e-03  41.6%   Total 3.08e-03

The limit is 3.156 mW against the workload of run ``fifth-pass``, so the
estimate clears it by 0.08 mW, before routing.
This is an estimate at placement parasitics; the figure that counts is
the power check on the final layout, which has not run yet.

Route
-----

Global route had no overflow.
With global-route parasitics it read -58.1 ps setup and -51.2 ps hold;
the repair there left +4.9 ps setup and -16.7 ps hold (run
``fifth-pass``: +34.0 ps and -58.6 ps), with 453 setup buffers, 819
resized cells (745 to a faster threshold voltage) and 1,725 hold buffers.
The stage took 8,474 s, and detailed routing 5,196 s and 21.7 GB:

.. code-block:: text

   38696 8185 6871 321 17 6 5 5 0   (violations after each iteration)

Repair
------

The repair on the routed database ran with the stage of commit e44e441
(the stage of 3773b90 with the drift report added), on 4 threads and 8 in
detailed routing.
It added 50 slew buffers, swapped 67 cells to SLVT for setup and added
1,154 hold buffers by the tool's count:

=================  =============  ==============  ================
figure             before repair  after repair    after the reroute
=================  =============  ==============  ================
setup at SS        -22.4 ps       +1.5 ps         -1.3 ps
hold at SS         -57.7 ps       +14.8 ps        +18.3 ps
hold at FF         -19.1 ps       +18.6 ps        +9.6 ps
slew violations    42             0               0
=================  =============  ==============  ================

The reroute moved hold at FF by 9.0 ps and setup by 2.8 ps; in run
``fifth-pass-repair`` it had moved a scan path by 18 ps, so the hold
margin of 20 ps stays.

A first attempt routed again only the 18,219 nets that the repair had
changed (every one of them had lost its wires) and kept the wires and
guides of the other 100,650.
The router computed access for every cell and stopped in its first
iteration:

.. code-block:: text

   [ERROR DRT-1231] Pin u_egress.g_bank\[0\].g_slot\[1\].entry\[35\]$_DFF_P_/SE does not have access point
   Error: repair.tcl, 173 DRT-1231

This is the third way of routing only the changed nets that has failed
(runs ``fourth-pass`` and ``fourth-pass-repair``), so the stage routes
every net again.
The full reroute took 1 h 32 min and 23.9 GB at its peak, and the stage
8,070 s:

.. code-block:: text

   40288 8524 7189 345 5 0   (violations after each iteration)

Closure
-------

The closure stage of commit f658f1e read the repair's extraction of the
rerouted layout, with the SDC between two reads of the SPEF as sign-off
reads them, which gave +1.1 ps of setup where the repair's own report,
with the SPEF read once after the SDC, gave -1.3 ps.
Two threshold-voltage swaps took setup at SS to +11.5 ps; hold stayed at
+17.2 ps at SS and +9.6 ps at FF, and no footprint or wire changed.

Idle power
----------

The power check passed on the final netlist made from the repaired
database, before the closure stage:

.. code-block:: text

   workload standard-cell power 21.014 mW (sequential 7.035, combinational 8.906, clock 5.072; macros 14.952 mW not counted)
   idle power 3.061 mW (cells 1.514, macros 1.547)
   ratio 14.56% against 15%, 398973 pins annotated, 1094 open outputs propagated, parasitics extract
   POWER PASS

Idle cell power fell from 1.899 mW (run ``fifth-pass-repair``) to
1.514 mW, close to the tree-stage estimate.

Hold buffers
------------

The final netlist has 116,665 instances, of which 15,727 are hold
buffers (run ``fifth-pass-repair``: 121,073 and 20,219), counted by
``scripts/hold_buffers.py`` by the pins at the ends of their chains:

=====================  ==================  ==========
endpoint               fifth-pass-repair   sixth-pass
=====================  ==================  ==========
scan input (SI)        11,673              11,495
data input (D)         6,747               1,968
other logic            879                 1,281
logic and SI           914                 980
=====================  ==================  ==========

Of the 14,600 neighbours on the scan chains, 6,092 sit under different
clock gates, and 81% of those pairs needed hold buffers, against 46% of
pairs under one gate on different leaves and 41% on one leaf.
The scan stitch of commit 7e32b51 keeps the flops of one gate together,
which cuts such pairs from 6,017 to 521 on the placement of run
``fifth-pass``; it was not used in this run.

Checks on the final layout
--------------------------

The project's checks ran on the final netlist and layout after the
closure stage:

=====================  ==========================================================
check                  result
=====================  ==========================================================
idle power             pass, 14.57%: idle 3.061 mW against 21.012 mW of workload
                       cells (14.56% before the closure stage)
floorplan              pass, 1.401:1, 53.8% of the core
scan shift             pass, 2,061 bits over 8 chains, no error
SLVT share             pass, 0.06%
unknown outputs        pass
=====================  ==========================================================

Sign-off
--------

``signoff run --only slack,clocks,electrical`` ran on the final layout
with 4 jobs.
Slack passed 36 of 36 items and electrical 13 of 13:

=====  ============  =========  =========  =========
mode   check         SS         TT         FF
=====  ============  =========  =========  =========
func   setup         +11.5 ps   +172.0 ps  +258.4 ps
func   hold          +8.6 ps    +12.0 ps   +9.6 ps
shift  setup         +3,854 ps  +4,153 ps  +4,315 ps
shift  hold          +8.6 ps    +12.0 ps   +9.6 ps
=====  ============  =========  =========  =========

The clock check failed one of its 16 items, port skew at SS in mode
func:

.. code-block:: text

   fail port_skew/func/SS/clk: 0.074956 ns (at most 0.0625), reset$_DFF_P_/CLK at 0.5655, mean 0.4905; 130 of 2861 port registers over

TT (47.7 ps) and FF (34.1 ps) pass, as do clock pin slew and the hclk
port registers.
Run ``fifth-pass-repair`` passed the same item with 52.1 ps.
``make clock-report`` on this layout (SPEF of the repair, SS, mode func)
shows the cause: the port registers sit late as a group, not spread.

.. code-block:: text

   clock  group                    registers   min ps   max ps  mean ps  skew ps   off ps
   clk    all registers                14448    388.3    609.7    490.5    151.8     80.8
   clk    port registers                2861    388.8    603.6    527.4    145.3     75.0
   clk    mesh (north)                  1756    469.2    603.6    530.7     59.5     75.0
   clk    l2 (west)                     1099    441.6    603.6    522.8     90.1     75.0

Sign-off measures the port registers from the mean of all clk registers
(490.5 ps), while the tree script aligns the free registers, which hold
most port registers, to the median arrival of the gated ones.
The port registers' mean lies 36.9 ps after the mean of all registers.
The likely cause is that the arrivals behind the gates, with their
chains, are skewed so that their median lies after their mean; the median
itself was not printed, so this is not confirmed.
Aligning the free registers to the mean of all registers would follow
what sign-off measures; it changes the tree stage and has not been tried.

Not run
-------

The other sign-off checks were not run on this layout.
Its grid is the one before commit 5cff946, so static IR drop with the
bump feed would fail as in run ``ir-sources``.
