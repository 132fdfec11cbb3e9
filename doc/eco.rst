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
Sign-off keeps reading the installed kit, so the effect of the release is
measured by the project's own checks below.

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
