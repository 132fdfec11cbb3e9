Integration notes
=================

The snoop filter is delivered as a hard block with its GDS, LEF abstract,
Liberty timing model, netlist, parasitics at the slow and fast corners and
constraints (see `Views`_).
They are taken from the ECO build, in which the late kit release is
applied to the frozen final layout (Late kit release, ECO stages).
This page lists what the surrounding tile must provide.

Clocks and resets
-----------------

=============  ==========  ==============================================================
signal         frequency   requirement
=============  ==========  ==============================================================
``clk``        800 MHz     mesh clock; the block's port budgets are taken from the mean
                           clock arrival at its port registers
``hclk``       200 MHz     AHB-Lite fabric clock, no phase relation to ``clk``; the AHB-Lite
                           budgets are taken from the mean clock arrival at its registers
``rst_n``      none        synchronous to ``clk``, at least 24 cycles low
``hresetn``    none        released on an ``hclk`` edge, at least 8 cycles low
=============  ==========  ==============================================================

During scan shift both clock ports are driven in phase at 100 MHz with
``scan_en`` high.
The ``hclk`` tree is delayed to match the ``clk`` tree for that reason, so
both clocks reach their registers late.
The table gives the insertion delay from each clock port on the final
layout of the frozen level of run ``closure``, with extracted parasitics
and the derates of the SDC, as reported by ``make clock-report``.
The range runs from the earliest early arrival to the latest late arrival.
The skew is the spread of the register arrivals, each taken midway between
early and late.
Port registers are those whose data input is reached from an input port,
or whose output reaches an output port, with no register between.

=================================================  =====  =============  =======  =============  =======
registers                                          clock  SS range       SS skew  FF range       FF skew
=================================================  =====  =============  =======  =============  =======
all registers (14,448)                             clk    370 to 587 ps  146 ps   227 to 339 ps  74 ps
macro clock pins (12)                              clk    267 to 398 ps  87 ps    151 to 232 ps  56 ps
``snoop_*``, ``response_*`` (1,756)                clk    443 to 566 ps  49 ps    251 to 322 ps  32 ps
``update_*``, ``notice_*``, ``command_*`` (1,099)  clk    412 to 583 ps  98 ps    252 to 339 ps  46 ps
``scan_*``, functional mode (7)                    clk    378 to 470 ps  29 ps    233 to 278 ps  8 ps
``scan_*``, shift mode (15)                        clk    378 to 524 ps  79 ps    233 to 299 ps  29 ps
``rst_n`` (1)                                      clk    474 to 544 ps  0 ps     269 to 306 ps  0 ps
all registers (196)                                hclk   364 to 521 ps  95 ps    198 to 278 ps  48 ps
AHB-Lite (163)                                     hclk   364 to 508 ps  80 ps    198 to 278 ps  48 ps
``scan_in[7]`` (1)                                 hclk   436 to 498 ps  0 ps     244 to 276 ps  0 ps
=================================================  =====  =============  =======  =============  =======

The mean register arrival of ``clk`` is 459 ps at SS and 276 ps at FF, and
that of ``hclk`` 466 ps and 256 ps.
The table is from run ``closure``, whose tree left ``clk`` port registers
up to 84 ps from the mean at SS; ``make clock-report`` has not been run on
the delivered layout.
Sign-off of run ``rebuild-stitch`` measured the delivered ECO build's
``clk`` port registers within 26.0 ps of the mean at SS, 22.2 ps at TT
and 23.4 ps at FF (limit 62.5 ps), and its ``hclk`` ones within 72.7 ps
at SS (limit 250 ps).
Both modes give the same figures except for the scan ports, whose chain
ends count as port registers only in shift mode.
A tile that times the AHB-Lite ports against the ``hclk`` pin must allow
for this insertion delay, in its output budget and in the hold of the
inputs.

Port timing
-----------

The block takes the following share of each path at its boundary.
Input budgets are the time by which the surrounding logic must present the
input after the clock edge; output budgets are the time that the
surrounding logic needs after the output leaves the block.

==================================================  =========  ========
ports                                               input      output
==================================================  =========  ========
``snoop_*``, ``response_*`` (north edge)             625 ps    625 ps
``update_*``, ``notice_*``, ``command_*`` (west)     500 ps    500 ps
AHB-Lite (east, against ``hclk``)                   2.5 ns     2.5 ns
``scan_*``                                          50%        50%
==================================================  =========  ========

Every input is assumed to be driven by ``BUFx2_ASAP7_75t_R`` and every
output to drive 4 fF; the clocks are driven by ``BUFx4_ASAP7_75t_R``.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, on the M8 and M9 mesh.
Its supply pins are the vertical M9 straps, 1.6 um wide at 10.8 um per
net, which run the full height of the block.

======  ==========================================  ======
rail    M9 strap centres (um)                       straps
======  ==========================================  ======
VDD     x = 12.52 + 10.8 k, for k = 0 to 22         23
VSS     x = 7.12 + 10.8 k, for k = 0 to 23          24
======  ==========================================  ======

M9 is the top routing layer of the PDK, with only the bump layer (Pad)
above it, so the tile cannot run a supply grid of its own over the block.
The chip's supply reaches the block from bumps placed directly over it,
each of which lands through V9 on an M9 strap of its rail.
Each rail has a bump every 50 um in x and in y, and the VSS lattice is
offset from the VDD lattice by 25 um in both directions, so adjacent bumps
of opposite rails are 35.4 um apart.
This micro-bump pitch is used because thin M9 straps cannot spread the
current of a flip-chip array at 130 to 150 um, which relies on thick upper
metal that this stack does not have.

The tile places the block on its bump grid with a VDD bump 25 um from the
block's lower left corner in x and in y.
The VSS bumps that then lie on the block's west and south edges are left to
the neighbouring blocks and not counted.
Each bump is taken to feed only the nearest M9 strap of its rail, at the
bump's y, which lies at most 5.3 um from the bump centre.

======  ======================  ======================  ================================  =====
rail    bump columns, x (um)    bump rows, y (um)       feed points on M9, x (um)         bumps
======  ======================  ======================  ================================  =====
VDD     25, 75, 125, 175, 225   25 to 325, every 50     23.32, 77.32, 120.52, 174.52,     35
                                                        228.52
VSS     50, 100, 150, 200, 250  50 to 350, every 50     50.32, 104.32, 147.52, 201.52,    35
                                                        244.72
======  ======================  ======================  ================================  =====

These feed points are the sign-off's power sources, generated by
``scripts/supply_feed.py`` from the M9 straps of the final DEF.
A different placement of the block on the bump grid moves every feed point
and must be checked again.

The grid is designed for a static drop of at most 2.5% of the supply on
each rail with each macro drawing 3 mW.
Sign-off of run ``rebuild-stitch`` measured 1.27% on ``VDD`` and 1.89% on
``VSS`` with this feed for the ECO build.
The M8 straps over the macros run to the edges of their column, so the
straps of banks 1 and 2 join at their seam.
At each column edge that faces a channel, 79 ``VSS`` straps cross the halo
to the first ``VSS`` strap of the channel, each ending over a stack pad of
that strap or on a strap via of its own.
The ``VDD`` straps of the edge columns meet those of their channel
only in the north band, so the bump map must put a ``VDD`` bump over each
edge column (over bank 0 between x = 2 and 35 um, over bank 3 between
x = 225 and 259 um) and one over banks 1 and 2; the placement above does.

Protocol
--------

The L2 controller and the mesh stop must follow the contracts in
Interface (Contract with the L2, Contract with the mesh).

Views
-----

``make views`` writes the views of the ECO build to
``build/snoop_filter-eco/views/``.
Each is written from the ECO's final database by an OpenROAD session of
its own, with the late release's Liberty and extraction rules.

==========================  ====================================  =======
file                        view                                  corner
                                                                  or mode
==========================  ====================================  =======
``snoop_filter.gds``        layout                                all
``snoop_filter.lef``        abstract                              all
``snoop_filter.v``          netlist without fill and tap cells    all
``snoop_filter.SS.spef``    parasitics                            SS
``snoop_filter.FF.spef``    parasitics                            FF
``snoop_filter.SS.lib``     timing model, mode ``func``           SS
``snoop_filter.FF.lib``     timing model, mode ``func``           FF
``snoop_filter.func.sdc``   constraints                           func
``snoop_filter.shift.sdc``  constraints                           shift
==========================  ====================================  =======

The GDS holds the kit's cells as instances and each macro as an empty
cell, which the tile fills from the macro's own layout.
The release has one set of extraction rules, so the two SPEF files carry
the same parasitics and the corners differ only in their Liberty.

Each timing model is written in a session that loads its corner alone,
because with both corners loaded the fast model takes the slow
clock-to-output.
The model is timed with ``scan_en`` low and without the input drivers of
the SDC, because ``write_timing_model`` counts a driving cell's delay into
every arc and the tile times its own drivers into the model's pin
capacitance.
Its setup, hold and clock-to-output values are taken at an ideal
transition on the input and clock pins.

The constraints are those of each mode as sign-off reads them, written
after the extracted parasitics of both corners are read.
Each port budget refers to the clock pin of the register nearest the mean
clock arrival (``-reference_pin``), and the drivers and loads of
`Port timing`_ are kept.

The macro has a typical view only, which is read into both corners with
the 10% derate that sign-off applies to such a view (Specification, Stage
timing).
Every figure that rests on that view is an estimate.
Inside the block this is the slack at SS and FF of each path that starts
or ends at a macro pin.
No path from an input port reaches a macro pin and none from a macro pin
reaches an output port (run ``eco-views``), so the timing models take from
the view only the input capacitance of the macro clock pins on the clock
tree.
The 3 mW of each macro in `Power`_ is the specification's figure for an
access every cycle and does not come from the view.
