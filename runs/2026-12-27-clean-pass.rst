Run clean-pass
==============

One ``make signoff`` from a fresh clone with an empty build folder, at
pinned thread counts.
The clone was made at commit def9438, and synthesis, floorplan, power
grid and placement ran there.
The clone was then brought to commits 96ff8b9, f3faf2b and 3e7e21b.
None of them changes an input of those four stages, so their content
hashes held and they were kept; the tree stage ran at 96ff8b9, the route
stage at f3faf2b, and the repair stage and everything after it at
3e7e21b.
Placement is the first with the scan stitch that keeps each clock gate's
flops together (commit 7e32b51), and the grid is the one that joins the
macro columns (commit 5cff946).

Stage times
-----------

================  ========  ===========
stage             seconds   peak memory
================  ========  ===========
synthesis         338       0.3 GB
floorplan         25        0.9 GB
power grid        324       3.1 GB
placement         2,133     1.9 GB
clock tree        4,148     3.3 GB
tree repair       418       3.0 GB
route             6,952     21.9 GB
================  ========  ===========

Clock tree
----------

The tree was aligned on the fitted clock wire rc of run ``port-skew``.
The north trunk took eight delay buffers where run ``sixth-pass`` took
ten, and the balance added 217 buffers in 108 chains behind gates.
The port-skew loop then took two of the north trunk's buffers out and
left 33.4 ps of estimated port skew at SS.

Two banks lead their registers by less than the 30 ps target at FF after
the tree's timing repair, and 40 hold buffers stand before macro pins,
where run ``sixth-pass`` had none:

.. code-block:: text

   u_bank0 FF sram clock lead 26.7 ps (from the earliest register -31.6), macro 261.9 ps, registers 288.6 ps
   u_bank1 FF sram clock lead 43.6 ps (from the earliest register -15.5), macro 240.7 ps, registers 284.3 ps
   u_bank2 FF sram clock lead 58.4 ps (from the earliest register -3.4), macro 225.2 ps, registers 283.6 ps
   u_bank3 FF sram clock lead 52.6 ps (from the earliest register -11.3), macro 234.9 ps, registers 287.6 ps
   hold buffers before macro pins: 40

The tree's last slew pass stops after six rounds, and on this tree it
stopped while still splitting buffers.
It left ``u_bank3.decide_victim[1]`` alone on a leaf wire of 155 um from
its BUFx12, at 168 ps at SS with placement parasitics, and
``decide_victim[0]`` at 52 ps.
The two registers belong to the check gate of bank 3, whose other
registers lie 70 to 120 um to the east, and no gate copy was made for
them since a region needs four registers of a gate for a copy.
Behind the long wire the capture clock of ``decide_victim[1]`` arrived
164 ps after that of its launch register ``u_bank3.s3_op[1]`` at FF, and
the tree repair left it at -100.4 ps of hold (RSZ-0064).

Commit f3faf2b gives such pins a repeater at the start of the route
stage: a clock pin over the slew target whose driver has no other load
gets a BUFx12 halfway along its wire.
On the tree's database the step added three repeaters in three rounds
and brought the two pins to 15 and 32 ps.
The repeaters make the capture clock later, and one call of the hold
repair then leaves -59 ps; a second call reaches +9.3 ps against the
10 ps margin.
The repair stage makes up to three calls.
The round limit of the tree's slew pass itself has not been changed,
since that would have restarted the tree stage of this build.

Route
-----

The repeater step of commit f3faf2b added three clock repeaters in three
rounds.
Global routing ended with no overflow, and the repair at global-route
parasitics took setup from -58.5 to -13.2 ps and hold from -108.8 to
-67.0 ps with 408 buffers and 1,282 hold buffers, within the 90 ps that
detailed routing starts from.
The detailed router reached no violation in its eighth iteration
(37,611, 8,084, 7,052, 302, 15, 4, 4, 0), 1,138,492 um of wire, in
6,952 s at 21.9 GB.

.. image:: pictures/2026-12-27-clean-pass-routed.png
   :width: 50%

The picture is drawn by flow/picture.py from the routed DEF.

``make clock-report`` on the routed database with the repair stage's
extraction gives the port skew that sign-off measures:

.. code-block:: text

   corner SS, mode func: routed.odb, constraints/func.sdc, routed.repair.spef
   clock  group                    registers   min ps   max ps  mean ps  skew ps   off ps
   clk    all registers                14448    367.1    566.1    455.3    132.0     74.0
   clk    port registers                2861    369.9    536.4    433.4    100.1     54.3
   clk    mesh (north)                  1756    369.9    499.3    430.8     65.7     54.3
   clk    l2 (west)                     1099    370.6    536.4    437.6     99.6     53.8
   clk    scan (east)                      7    402.5    493.6    447.0     23.6     20.2

=======  ======================  ==================  =============
corner   ``sixth-pass``, final   this run, routed    limit
=======  ======================  ==================  =============
SS       74.96 ps                54.3 ps             62.5 ps
FF       34.1 ps                 44.7 ps             62.5 ps
=======  ======================  ==================  =============

The port registers now sit 22 ps early as a group at SS, where the tree
stage's estimate had them at +26.1 ps at the latest and -33.4 ps at the
earliest, so on this tree the fitted rc errs the other way by about
20 ps.
Mode shift gives the same 54.3 ps at SS.

Repair
------

The first repair run took setup at SS from -105.5 to +7.0 ps and hold
from -32.0 to +3.1 ps at SS and from -29.9 to +5.7 ps at FF with 876
hold buffers, and then stopped, since its loop of hold calls ended at
positive slack and not at the 20 ps margin that the full reroute needs.
Commit 3e7e21b makes the calls go on to the margin, and the repair stage
was started again from the routed database:

.. code-block:: text

   hold repair call 0: worst hold 3.1 ps
   hold repair call 1: worst hold 16.3 ps
   hold repair call 2: worst hold 20.0 ps

The three calls added 876, 115 and 6 hold buffers.
The repair's reroute, and the closure and final stages, had not finished
when this record was written.

After the record
----------------

The build went on after this record was written, and the machine was
replaced before the next session, so its logs and databases are lost.
These figures were read off its logs while it ran:

========================================  ==========================
step                                      result
========================================  ==========================
repair stage, with its full reroute       7,670.6 s, 24.0 GB peak
repair, before the reroute                setup +7.0 ps, hold +20.0 ps at SS and FF
repair, after the reroute (extracted)     setup +1.0 ps, hold +13.6 ps at SS and +12.8 ps at FF
closure (493 s)                           setup +7.7 ps, hold +13.6 ps at SS and +12.4 ps at FF, 112 SLVT
final                                     316 grid joins, grid connected, 112,253 instances, SLVT 0.10%
========================================  ==========================

The full reroute took 6.0 ps of setup and 6.4 to 7.2 ps of hold.
Sign-off had passed lock, size, structure, design, equiv, grid, bench,
placement, coverage, gatesim, rtl, mutants and crossings when the session
ended; timing, clocks, electrical, power, IR drop, routing, DRC and LVS
had not finished, and the ECO had reached its setup stage.
