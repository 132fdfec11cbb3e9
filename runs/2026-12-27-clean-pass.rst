Run clean-pass
==============

One ``make signoff`` from a fresh clone with an empty build folder, at
pinned thread counts.
The clone was made at commit def9438, and synthesis, floorplan, power
grid and placement ran there.
The clone was then brought to commit 96ff8b9 and later f3faf2b.
Neither commit changes an input of those four stages, so their content
hashes held and they were kept; the tree stage ran at 96ff8b9 and the
route stage and everything after it at f3faf2b.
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
