Late kit release
================

The late release of the ASAP7 kit bans two groups of standard cells and
raises the capacitance of the signal layers.
The outline, pins, ``fakeram7_256x256`` macros and power grid of the
frozen layout stay as they are, so the release is taken as an ECO on the
signed-off database.
The release is not installed on the machines.
``make late-release`` derives it from the installed platform
(``$FLOW_HOME/platforms/asap7``) into ``build/late_release/``, and
nothing of it enters the repository.
The sign-off configuration ``snoop_filter`` keeps reading the installed
kit.
The configuration ``snoop_filter-eco`` judges the ECO's layout with the
release's Liberty and extraction rules at SS, TT and FF, so that a
netlist with a banned cell fails to link there.

Changes
-------

==================================  ==============================================================
item                                late release
==================================  ==============================================================
SLVT clock gates                    every ``ICG*_ASAP7_75t_SL`` cell removed from the Liberty
0.33x-drive cells                   every ``*xp33*`` cell removed from the Liberty, at L, R and SL
capacitance of M1 to M7             10% higher per unit length, in the extraction rules and in the
                                    layer RC
resistance, vias, M8 and M9         unchanged
LEF, GDS, macro views, grid         unchanged
==================================  ==============================================================

Banned cells
------------

The release removes 100 of the 606 cells of each corner.
Each 0.33x function loses exactly one cell at each threshold voltage, and
the clock gate loses all ten of its SLVT drives:

====================  ================================================  ====  ====  ====
banned cells          functions                                         L     R     SL
====================  ================================================  ====  ====  ====
0.33x, others left    AOI21, AOI22, AOI31, INV, NAND2, NAND3, NOR2,     12    12    12
                      NOR3, O2A1O1I, OAI21, OAI22, OAI31
0.33x, none left      A2O1A1I, AOI222, AOI311, AOI32, AOI321, AOI33,    18    18    18
                      AOI331, AOI332, AOI333, OAI222, OAI311, OAI32,
                      OAI321, OAI322, OAI33, OAI331, OAI332, OAI333
clock gates           ICG, drives x1 to x8DC                            0     0     10
total                                                                   30    30    40
====================  ================================================  ====  ====  ====

The eighteen functions of the second row have no cell left at any drive
strength or threshold voltage.
A netlist that uses one of them must replace it with an equivalent network
of other cells.
The clock gate keeps its LVT and RVT cells.

The flow already keeps every banned cell out of the design.
The don't-use list of every stage holds ``*xp*_ASAP7*`` and ``ICG*``, the
clock gates are the ``ICGx1_ASAP7_75t_R`` instances of the RTL, and the
SRAM gate is ``ICGx4_ASAP7_75t_R``.
The final netlist and layout of run ``fifth-pass-repair`` hold none of the
100 cells, and the netlist links with the release's Liberty at SS, FF and
TT.

Derivation
----------

The generator ``eco/late_release.py`` writes four things:

* The 45 Liberty files that the flow and sign-off read (families AO,
  INVBUF, OA, SEQ and SIMPLE at RVT, LVT and SLVT, for SS, FF and TT), each
  without the groups of the banned cells. The later fast SIMPLE_RVT
  release beside them is left out, as in the flow. Each written file is
  searched again for a banned cell, and the cells of the three corners
  must agree. The macro's Liberty is linked unchanged beside them, so the
  folder can stand in for the kit's ``lib/NLDM``.
* The extraction rules. Each table row of OpenRCX rules holds the
  spacing, the coupling capacitance, the fringe capacitance (which also
  carries the plate capacitance to the layers above and below) and the
  resistance. In the OVER, UNDER, OVERUNDER and DIAGUNDER tables of
  metals 1 to 7 both capacitance columns are multiplied by 1.1, 2,005 rows
  in 318 tables. The RESOVER tables, the resistance column and metals 8 to
  10 are copied unchanged, so the capacitance of an M8 wire to M7 below
  stays the kit's.
* The layer RC, a copy of the kit's ``setRC.tcl`` with the capacitance of
  M1 to M7 and of the signal and clock wires multiplied by 1.1. It is
  sourced in place of the kit's file, after which the flow sets the M8
  and M9 resistance and takes the clock wire RC from M5 as before.
* ``banned.txt``: the banned cells, their count by function and threshold
  voltage, and the functions with no cell left.

Any line of the rules or layer RC that the generator does not recognise
stops it.
The target is rebuilt when the generator or any kit file that it reads
changes (content hash, as for the flow stages).

The layer RC enters only the parasitic estimates of placement, the clock
tree, global routing and the repair's Steiner trees.
Timing of a routed database depends on the extraction rules alone.

Checks
------

``make banned-cell-check NETLIST=... DEF=...`` (by default the final
netlist and DEF under the build folder) reads every instance of the
netlist and every component of the DEF, clock tree, taps and fillers
included, and fails on any cell listed in ``banned.txt``.
It then links the netlist without black boxes against the release's
Liberty of each corner, which fails on any cell that the release lacks.

``make banned-cell-check-bad-input`` runs the check on a small netlist and
DEF that hold an SLVT clock gate, a 0.33x inverter at the clock root and
an AOI222 cell, and expects the check to find all three in both files and
the link to fail at every corner.
The same netlist links with the installed kit, so the failures come from
the ban alone.

Timing at the new RC
--------------------

``make late-rc-timing ODB=...`` extracts a routed database once with the
kit's rules and once with the release's, and times each extraction at SS
and FF in a session of its own, reading the SPEF before and after
``constraints/func.sdc`` as the repair stage does.
With the kit's rules it reproduces sign-off on the final database of run
``fifth-pass-repair`` (setup +2.8 ps at SS, hold +12.6 ps at SS and
+12.4 ps at FF).

Run ``late-rc-timing`` on that database gave:

=====================================  ========  =========  =======
figure (ps)                            kit       late       shift
=====================================  ========  =========  =======
setup at SS                            +2.8      -33.8      -36.6
setup at FF                            +270.2    +258.3     -11.9
hold at SS                             +12.6     +15.1      +2.5
hold at FF                             +12.4     +12.5      +0.1
bank 0 check stage, setup at SS        +24.5     -21.1      -45.6
bank 1 check stage, setup at SS        +23.1     -5.2       -28.3
bank 2 check stage, setup at SS        +2.8      -33.8      -36.6
bank 3 check stage, setup at SS        +27.4     -9.0       -36.4
check stages, hold at FF               +19.1     +17.3      -1.8
=====================================  ========  =========  =======

A bank's check stage runs from the 705 registers of its capture clock
(codewords, pointer and operation) to the data pins of the registers that
they feed.
Seventeen endpoints fail setup at SS, with a total of -168.1 ps.
Twelve are in the check stages: ``s4_writes`` of banks 0, 2 and 3, five
``s4_target`` bits of bank 1, two ``ecc_syndrome`` bits and two
``decide_status`` bits of bank 2.
The other five end at enables on the issue side: the address clock gates
of banks 0, 2 and 3, the gate of victim entry 15 and bank 3's SRAM enable
register.
The 781 setup endpoints within 100 ps at SS in both runs lose 7.9 to
45.6 ps (median 30.8 ps).
On the worst path the data path grows by 34.1 ps (3.1%), and the launch
clock grows 2.3 ps more than the capture clock.
Hold moves by -5.8 to +7.2 ps at FF and stays met at both corners.

The ECO must therefore recover at least 34 ps of setup at SS on the check
stages of all four banks and on the issue-side enables, without touching
hold.

ECO stages
----------

The ECO starts from the frozen final database (``$(BUILD_DIR)/final.odb``,
or ``ECO_START``) and writes a checkpoint after each stage under
``build/snoop_filter-eco/`` (``ECO_DIR``).
Each stage is an OpenROAD session of its own at three threads, and each
timing session loads one corner.
The start database is never a prerequisite of a make target, so make can
never rebuild it from the flow's rules, and its content enters the hash
of the first stage instead.

=============  ===================  ===============================================  ==================
target         script               what it does                                     checkpoint
=============  ===================  ===============================================  ==================
eco-replace    ``eco/replace.tcl``  replaces every banned instance                   ``replaced.odb``
(extraction)   ``eco/extract.tcl``  extracts a checkpoint with the release's rules   ``*.spef``
eco-before     ``eco/timing.tcl``   times ``replaced.odb`` at SS and at FF           ``reports/before.*``
eco-setup      ``eco/setup.tcl``    setup, slew and capacitance at SS                ``setup.odb``
eco-hold       ``eco/hold.tcl``     hold, slew and capacitance at FF                 ``repaired.odb``
eco-after      ``eco/timing.tcl``   times ``repaired.odb`` at SS and at FF           ``reports/after.*``
eco-final      ``eco/final.tcl``    fill, netlist and DEF                            ``final.odb``
eco-gds        KLayout              GDS from the DEF, as in the flow                 ``final.gds``
eco-checks     own checks           banned cells and SLVT share of the result        ``checks/``
eco-build      all but the checks
eco            all of the above
=============  ===================  ===============================================  ==================

``make eco-own-checks`` runs ``eco-checks`` and, on the ECO's netlist, the
idle power check with the release's Liberty and extraction rules, the
scan shift through the eight chains and the check for unknown outputs
after reset, with their reports under ``checks/`` and ``scan/``.
``make views`` writes the hand-off views of the ECO build
(Integration notes, Views), and ``make signoff`` takes both levels through
the sign-off command and these checks.

An SLVT clock gate is replaced by the LVT gate of the same drive, and a
0.33x cell by the next larger drive of its function at the same threshold
voltage.
A cell whose function has no cell left is replaced by the network of
``eco/networks.txt``, whose output cell takes the old name.
``make eco-networks`` proves every network against the banned cell's
Liberty function on every input at L, R and SL, and
``make eco-networks-bad-input`` expects the proof to fail on a network
with an AND3 in place of an OR3.
The replace stage reads the installed kit's Liberty, because OpenROAD
crashes when it swaps a master that has no timing view, and takes from it
only cells that the release keeps.
Every later stage reads the release's Liberty and stops on a master
without a view.

The setup stage swaps threshold voltages first, since a swap keeps the
footprint and pins and no net needs routing.
For each endpoint under the 10 ps margin, every cell of its worst path
from the endpoint back to the launching register is tried one step
faster (RVT to LVT, LVT to SLVT), and the cells are then swapped in the
order of their gain until the endpoint reaches the margin.
A swap that lowers the design's worst slack is undone.
Clock gates and the clock tree are left as built.
``repair_timing`` is not used for the swap because, on a routed database
without an incremental global route, its swap stops with a segmentation
fault in the global router's callback.
Only where the swap leaves a violation is the stage followed by sizing;
the stage stops if the SLVT share reaches 35%.

Sizing, hold buffers, the slew and capacitance repair and the replacement
of banned cells move cells.
Such a stage starts an incremental global route, removes the fill,
legalises the new and resized cells with every other cell locked, and
routes again only the nets with a new, moved or resized cell on them
(``reports/STAGE.route.txt``); every other net keeps its wires.
On a design of more than 10,000 instances the detailed router starts only
with 28 GB free.
A stage with no such edit routes nothing and writes its checkpoint.

``make eco-test`` takes every stage through a small routed design built
from the test netlist of the banned-cell check, with a 230 ps clock
(``tests/cases/eco_banned_cells.sdc``).
Its three banned instances are replaced (``INVxp67``, ``ICGx2`` at LVT,
and ``AO222x2`` with ``INVx1`` for the AOI222), the ten nets on them are
routed again without a violation, and its register goes to SLVT and is
then sized up, which routes its three nets again.
The clock is out of reach on purpose (-53.1 ps at SS after the ECO), so
that the sizing step runs.
The start fails the banned-cell check, and the result passes it and links
with the release at every corner.

Run ``eco-trial`` took the final database of run ``fifth-pass-repair``
through every stage.
It holds no banned instance, so the replace stage changed nothing, and the
setup stage recovered the release's loss by swapping 29 cells, 11 from RVT
to LVT and 18 from LVT to SLVT.
No cell moved, no net was routed again and no fill changed.
On the result, sign-off's timing group passed with the release's files in
both modes at every corner, with the same slack as the stages' own, and
its frozen check found the 29 cells resized and nothing else changed.

=====================================  ==============  ==============
figure (ps)                            before the ECO  after the ECO
=====================================  ==============  ==============
setup at SS                            -33.8           +10.0
setup at FF                            +258.3          +258.3
hold at SS                             +15.1           +15.1
hold at FF                             +12.5           +12.5
setup endpoints failing at SS          17              0
slew, capacitance, fanout violations   0               0
SLVT instances (of 121,073)            9               27
=====================================  ==============  ==============
