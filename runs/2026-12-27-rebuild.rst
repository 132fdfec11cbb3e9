Run rebuild
===========

The machine was replaced between sessions, so the build of run
``clean-pass`` was lost and every stage was built again from a fresh
clone with an empty build folder, by one ``make signoff``.
Every flow stage now runs at 12 threads (commit cc2c3a4, ``FLOW_THREADS``
in the Makefile, also in each stage's content hash), where placement,
the tree and the repair ran at 4 and the detailed router at 8.
Synthesis and floorplan ran at commit cc2c3a4 and every later stage at
ed61f2d or after; commits ea9c7cc (tree), ed61f2d (repair) and the later
ones landed before the stage that reads them started.

Stage times
-----------

================  ============  ==============  ===========
stage             this run, s   clean-pass, s   peak memory
================  ============  ==============  ===========
synthesis         174           338             0.3 GB
floorplan         15            25              0.9 GB
power grid        139           324             3.1 GB
placement         1,153         2,133           1.9 GB
clock tree        1,725         4,148           3.6 GB
tree repair       172           418             2.9 GB
route             2,391         6,952           22.9 GB
repair            2,372         7,671           20.2 GB
closure           191           493             6.1 GB
final             182           not recorded    3.2 GB
GDS               24            not recorded    1.9 GB
================  ============  ==============  ===========

The frozen level took 2 h 23 min from the clean clone to its GDS.

The placed database is the same file, bit for bit, as the one that CI
built from a clean clone at the same thread count (SHA-256 2b9382be).

Clock tree
----------

The tree is that of run ``clean-pass`` in its balance and port-skew
figures: 217 balance buffers in 108 chains behind gates, and the
port-skew loop took two alignment buffers out, from 45.1 to 33.4 ps
estimated at SS.
The last slew pass, which now runs until a round changes nothing
(commit ea9c7cc), settled in its eighth round, with two splits in each of
the two rounds after the old limit:

.. code-block:: text

   clock buffers, round 5: 0 of 2642 grown, 2 split
   clock buffers, round 6: 1 of 2644 grown, 0 split
   clock buffers, round 7: 0 of 2644 grown, 0 split

It did not remove the far pin of run ``clean-pass``.
On the tree stage's database, timed with propagated clocks and the M5
rc that the pass uses, four tree buffers are over the 45 ps target,
although the pass's last round found none:

==============================================  ===============================  =======
buffer                                          loads                            slew ps
==============================================  ===============================  =======
``clkbuf_4_13_0_u_bank3.check_clk``, BUFx12     ``decide_victim[1]``, 155 um     167.5
``wire13299``, BUFx12f                          the channel 1 trunk              93.6
``wire13300``, BUFx12f                          a trunk                          90.9
``clkbuf_4_5_0_u_bank3.check_clk_repeat_47``    ``decide_victim[0]``, 79 um      52.4
==============================================  ===============================  =======

The two BUFx12f are the tree builder's wire repeaters, whose size is not
in the pass's ladder, so the pass skips them.
Why the pass read the two BUFx12 loads under the target is not yet
found.
The figures come from a timing session on ``cts_tree.odb`` outside the
flow; that script is not part of the repository.
The route stage's repeaters then found the two register pins and added
three repeaters in two rounds, and the tree repair left -100.4 ps of hold,
as in run ``clean-pass``.

The clock lead of the macros at FF after the tree repair, with placement
parasitics, is 25.3 ps for bank 0 (26.7 ps in run ``clean-pass``) and
42.1 to 58.4 ps for the others, against 30 ps, with 40 hold buffers before
macro pins.

Route
-----

Global routing ended with no overflow (M3 the fullest at 35%).
The repair at global-route parasitics took setup from -42.1 to -19.4 ps
and hold from -107.9 to -66.4 ps, with 254 setup and 1,064 hold buffers.
The detailed router reached no violation in six iterations (30,412,
7,818, 6,798, 361, 21, 0) in 22 minutes at 22.3 GB, 1,138,319 um of
wire; the whole stage took 2,391 s, against 6,952 s in run
``clean-pass``.

Repair
------

The repair on the routed database took setup at SS from -65.5 to
+15.5 ps, and three hold calls reached the 20 ps margin:

.. code-block:: text

   hold repair call 0: worst hold 14.7 ps
   hold repair call 1: worst hold 18.2 ps
   hold repair call 2: worst hold 20.0 ps
   nets changed by the repair: 15753, nets without wires: 16594 of 114008

The calls added 850, 119 and 5 hold buffers.
This is the first repair that routes only the nets with a new, moved or
resized cell (commit ed61f2d).
Its first route session stopped in the detailed router's third
iteration on a kept pin:

.. code-block:: text

   [ERROR DRT-1231] Pin u_ingress.g_bank\[3\].g_update_older\[0\].older\[0\]$_DFFE_PP_/SE does not have access point

The second session took that pin's net into the route as well and
reached no violation in seven iterations (10,169, 1,188, 973, 28, 2, 2,
0), in 11.5 minutes at 19.5 GB.
The stage took 2,372 s in all (extraction 55 s, repair 463 s, the failed
route session 783 s, the second one with its extraction 1,071 s), against
7,671 s with the full reroute of run ``clean-pass``.

The reroute of the changed nets moved timing more than the full reroute
had:

==================  ==============  ==============  =================================
figure              before route    after route     full reroute, run ``clean-pass``
==================  ==============  ==============  =================================
setup at SS         +15.5 ps        -8.2 ps         +7.0 to +1.0 ps
hold at SS          +20.1 ps        +12.5 ps        +20.0 to +13.6 ps
hold at FF          +20.0 ps        +6.5 ps         +20.0 to +12.8 ps
==================  ==============  ==============  =================================

The setup miss after the route is the enable of the address gate of bank
3 (``u_bank3.u_gate_address.u_cell/ENA``, one endpoint), and the worst
hold at FF is a scan hop from bank 2 to bank 1,
``u_bank2.g_third_macro.u_sram2.write_data[228]`` to
``u_bank1.g_decode[10].u_decode.codeword[21]/SI``, whose capture clock
comes 69 ps after its launch clock.
Why the changed nets drift further than a full reroute is not yet
known; the 20 ps hold margin covered it with 6.5 ps left.

Closure
-------

The first closure run took setup to +5.1 ps at SS by repair_timing's
threshold-voltage swaps, with hold at +12.5 ps at SS and +6.5 ps at FF.
Sign-off then failed LVS on its final layout, with every other group
that had finished passing (lock, size, structure, design, equiv, bench,
coverage, placement, crossings, rtl, gatesim, mutants, and DRC with 3 of
3 items):

.. code-block:: text

   FAIL  lvs          6 of 7 items passed, 849 s
         fail opens: 25 of 114008 nets open: net9779 (_120100_/A1 on M1 at 99.711 310.095 um does not reach place9780/Y), ...

The 25 nets were routed in the repair's database and had no wires in the
closure's, although none of their cells had changed: repair_timing needs
an incremental global route for its swaps, and the nets came out of that
session without wires.
The run was stopped there, and with it the ECO that had started from the
same final layout.
Commit 1f4ef9f makes the closure swap by odb, with the ECO's swap loop
(now flow/vt_swap.tcl, shared by both), and stops the stage if any net
with two or more pins has no wires.
The second closure run swapped two cells (``_170590_`` and
``place6912`` to SLVT) and reached +8.2 ps of setup, with hold unchanged,
and its final layout has no net without wires.

Commit 399d3ff added a leakage step to the closure, for the idle power
miss below: LVT cells whose pins all keep 150 ps of setup slack take
RVT, in one batch that is undone if setup or hold then falls under its
margin.
It took 30,916 cells, setup fell to -346.9 ps, and the batch was undone,
so the closure that made the final layout swapped nothing for leakage.
A trial outside the flow with the flops alone in one batch and logic
cells in others (100 ps for the flops, 600 to 300 ps for logic) found the
same: the logic batches took the same 14,594 cells at every threshold,
so the step's pin slack reads no limit for those cells, and the flops
alone took setup to -42.2 ps.
The cause was the step's own slack query: the pin property is already in
ps, and the step converted it again, so every pin read a slack far over
any threshold.
With that corrected, the same trial took 13,052 flops and 687 logic cells
to RVT with setup at +8.5 ps and hold at +6.4 ps, and the idle power
check on that database gave:

.. code-block:: text

   workload standard-cell power 20.616 mW (sequential 6.856, combinational 8.634, clock 5.126; macros 14.952 mW not counted)
   idle power 3.124 mW (cells 1.577, macros 1.547)
   ratio 15.15% against 15%, ...
   POWER FAIL idle power is 15.15% of the workload's standard-cell power

RVT flops draw less internal power in the workload too, so the workload
fell by 0.245 mW while idle fell by 0.038 mW, and the ratio moved by only
0.01 points.
Leakage is not where the idle limit is won on this layout, and the step
was taken out of the closure again.
The closure of the layout under sign-off ran with it (commit 399d3ff),
and it undid every swap.
The trial scripts are outside the repository.

Final
-----

The final stage took the grid stage's joins out again (17,076 m8 boxes
and 3,960 vias) and drew 316 VSS joins, 172 of them on stack pads, and
both rails are connected.
The first final layout had 111,800 instances besides taps and fillers:
78,549 RVT, 33,147 LVT, 92 SLVT (0.08%) and the 12 macros; the second
has 87 SLVT.
The routed floorplan check gives a core of 256.39 x 359.10 um at 1.401:1
and 53.4% utilization, and eight scan chains of 1,830 or 1,831 flops.

.. image:: pictures/2026-12-27-rebuild-final.png
   :width: 50%

The picture is drawn by flow/picture.py from the final DEF.

Idle power
----------

The project's idle power check on the first final layout, at TT with
its extraction:

.. code-block:: text

   workload standard-cell power 20.861 mW (sequential 7.078, combinational 8.641, clock 5.142; macros 14.952 mW not counted)
   idle power 3.162 mW (cells 1.615, macros 1.547)
   ratio 15.16% against 15%, 389245 pins annotated, 1092 open outputs propagated, parasitics extract, Liberty /opt/orfs/flow/platforms/asap7/lib/NLDM
   POWER FAIL idle power is 15.16% of the workload's standard-cell power

Of the idle cell power, the clock network draws 1.36 mW (0.64 internal,
0.70 switching), the flops' internal power is 0.18 mW, and leakage is
0.10 mW.
Run ``sixth-pass`` passed with 1.514 mW of idle cell power on its own
tree, which had no port-skew alignment; how much of the 0.10 mW between
them that alignment draws has not been measured.
The check passes at 3.129 mW, 0.033 mW under this figure.

The idle power of each instance, from the same activity on the final
layout, split by the part of the clock network that it sits on (a walk
from the clock ports through buffers, inverters and gates), with the
macros' 1.547 mW of leakage left out:

==================================  =========  ========
part                                instances  idle mW
==================================  =========  ========
buffers ahead of every gate         213        1.272
flops ahead of every gate           192        0.178
gates                               224        0.066
logic, hold buffers and the rest    1,531,060  0.044
buffers behind gates                3,000      0.013
flops behind gates                  14,452     0.042
==================================  =========  ========

The 101 BUFx12 and BUFx12f ahead of the gates draw 1.03 mW of it, about
4.6 uW of internal power each and 8 to 13 uW for the wires and pins that
they drive.
Most of them are the tree builder's buffers and the copies that the slew
pass split off them (``clkbuf_leaf_0_clk_north_split_27`` and the like).
A split copy keeps the largest size although it drives half the loads,
and no pass after the last slew pass takes a buffer down again, so this
part of the tree is where the idle limit can be won: a smallest-size pass
over the free buffers after the last slew pass, at the next tree stage.

Scan shift (2,061 bits over eight chains), unknown outputs, SLVT share
and the routed floorplan passed on the same layout.

Clock report
------------

``make clock-report`` on the first final layout with its own
extraction, port registers only:

=======  ======  ===================  =========  ==========  =======
clock    corner  insertion, ps        mean, ps   skew, ps    off, ps
=======  ======  ===================  =========  ==========  =======
clk      SS      383.4 to 535.4       447.7      84.5        52.0
clk      FF      221.8 to 318.3       258.2      60.1        43.3
hclk     SS      365.3 to 508.2       467.1      79.4        72.7
hclk     FF      197.2 to 276.5       254.5      47.3        42.7
=======  ======  ===================  =========  ==========  =======

Mode shift gives the same figures.
The clk port registers lie within 52.0 ps of their mean at SS, against
62.5 ps.

Sign-off
--------

``make signoff`` ran ``signoff run signoff/snoop_filter.toml`` at 6 jobs
on the second final layout, beside the ECO and the project's own checks,
in 5,417 s:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 2853 s
   PASS  electrical   13 of 13 items passed, 2846 s
   PASS  lvs          7 of 7 items passed, 598 s
   PASS  drc          3 of 3 items passed, 2093 s
   PASS  routing      6 of 6 items passed, 5417 s
   FAIL  clocks       16 of 17 items passed, 4761 s
           fail pending/port_skew/func/SS/clk: nothing fails under the pending row snoop_filter:clocks:port_skew/func/SS/clk: remove the row
   FAIL  ir           2 of 3 items passed, 5014 s
           fail pending/*: nothing fails under the pending row snoop_filter:ir: remove the row
   FAIL  record       20 of 22 items passed, 0 s
           fail cell_area_um2: 15642, recorded as 16312 (within 326)
           fail wire_length_um: 1.1438e+06, recorded as 1.1732e+06 (within 2.35e+04)
   SIGNOFF FAIL snoop_filter (not signed off): 26 passed; failed: ir, clocks, record; not applicable: frozen, antenna, rebuilt, levels, faults

Every check of the design passed.
Afterwards ``signoff run --only placement,routing --record`` renewed the
cell area and wire length of ``runs/signoff.csv`` from this layout (both
groups pass), and the two pending rows were removed.
A partial run of the clock and IR groups at the commit without those rows
then gave ``PASS  clocks  16 of 16 items passed`` and ``PASS  ir  2 of 2
items passed``.
The three failures are the project's own bookkeeping: two pending rows
for misses that this layout no longer has, and a record file from run
``fifth-pass-repair``.

=======================  ======================  ==============
figure                   run rebuild             limit
=======================  ======================  ==============
setup, func, SS          +8.3 ps                 0
hold, func, SS           +11.7 ps                0
hold, func, TT           +15.0 ps                0
hold, func, FF           +6.6 ps                 0
setup, shift, SS         +3,868 ps               0
static IR drop, VDD      1.37%                   2.5%
static IR drop, VSS      1.89%                   2.5%
clock slew               51.1 ps                 60 ps at TT
DRC                      0 beyond stock          stock classes
router violations        0                       0
=======================  ======================  ==============

The project's own checks on the same layout: scan shift 2,061 bits over
eight chains with no error, no unknown control output, SLVT 0.08%, the
routed floorplan, and idle power at 15.15% (idle 3.162 mW against
20.865 mW of workload cells), which fails.

Late release
------------

``make signoff`` started the ECO stages on the final layout beside the
frozen level's sign-off run.
The layout holds no banned cell (0 of 111,800 instances), and at the
release's RC the before stage reads setup at -32.4 ps at SS (tns
-192.8 ps, 20 endpoints), hold +17.3 ps at SS and +7.6 ps at FF, and one
slew violator at SS.
The setup stage swapped 32 cells (18 LVT to SLVT, 14 RVT to LVT) and
repaired the slew violator, which took setup to +10.2 ps at SS by its
own parasitics, and then routed the 85 nets whose cells had moved or
changed.
Its detailed router stopped in the third iteration (752, 36 violations)
on a kept pin, as the repair's first route session had:

.. code-block:: text

   [ERROR DRT-1231] Pin u_bank1.s4_code\[231\]$_DFF_P_/SE does not have access point
   Error: setup.tcl, 64 DRT-1231

The ECO's route has no second session that adds such a pin's net, so the
ECO build stopped there (1,522 s), and neither the ECO's sign-off nor its
views ran.
The retry of the repair stage's route sessions is what the ECO's route
needed, and commit 3b8fdf7 gives it the same route sessions (eco/route.tcl),
tested on the small test case and with a stand-in for the router.
A second ECO build with them was started on the same final layout beside
two partial sign-off runs, and the kernel stopped its setup stage's
detailed router for want of memory (24 GB resident, the machine's 47 GB
shared with the sign-off sessions), in the router's second iteration,
before the kept pin was reached.
So the retry has not yet run on the full design.
