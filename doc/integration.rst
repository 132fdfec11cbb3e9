Integration notes
=================

The snoop filter is delivered as a hard block with its GDS, LEF abstract,
Liberty timing model, netlist, parasitics at the slow and fast corners and
constraints.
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
The table gives the insertion delay from each clock port on the routed
layout of run ``fifth-pass-repair``, with extracted parasitics and the
derates of the SDC, as reported by ``make clock-report``.
The range runs from the earliest early arrival to the latest late arrival.
The skew is the spread of the register arrivals, each taken midway between
early and late.
Port registers are those whose data input is reached from an input port,
or whose output reaches an output port, with no register between.

=================================================  =====  =============  =======  =============  =======
registers                                          clock  SS range       SS skew  FF range       FF skew
=================================================  =====  =============  =======  =============  =======
all registers (14,448)                             clk    431 to 618 ps  112 ps   267 to 372 ps  63 ps
macro clock pins (12)                              clk    275 to 431 ps  111 ps   154 to 245 ps  66 ps
``snoop_*``, ``response_*`` (1,756)                clk    479 to 615 ps  56 ps    272 to 348 ps  33 ps
``update_*``, ``notice_*``, ``command_*`` (1,099)  clk    472 to 616 ps  64 ps    270 to 351 ps  39 ps
``scan_*``, functional mode (7)                    clk    451 to 569 ps  44 ps    274 to 332 ps  17 ps
``scan_*``, shift mode (15)                        clk    441 to 569 ps  54 ps    269 to 332 ps  22 ps
``rst_n`` (1)                                      clk    535 to 615 ps  0 ps     303 to 345 ps  0 ps
all registers (196)                                hclk   401 to 578 ps  109 ps   217 to 305 ps  53 ps
AHB-Lite (163)                                     hclk   401 to 549 ps  80 ps    217 to 299 ps  48 ps
``scan_in[7]`` (1)                                 hclk   472 to 538 ps  0 ps     261 to 296 ps  0 ps
=================================================  =====  =============  =======  =============  =======

The mean register arrival of ``clk`` is 523 ps at SS and 313 ps at FF, and
that of ``hclk`` 504 ps and 275 ps.
No port register of ``clk`` lies more than 52 ps from the mean at SS or
24 ps at FF, and none of ``hclk`` more than 73 ps or 43 ps.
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

The block has one supply pair, ``VDD`` and ``VSS``, on the M8 and M9
mesh.
The grid is designed for a static drop of at most 2.5% of the supply with
each macro drawing 3 mW.
The tile must feed the mesh from above.

Protocol
--------

The L2 controller and the mesh stop must follow the contracts in
:doc:`interface` (Contract with the L2, Contract with the mesh).
