Run fourth-pass-repair
======================

The routed database of run ``fourth-pass`` (RTL b7ac170, clock tree and
routing of the flow of commit c49c33c), taken through the repair, final,
GDS and view stages of commit 92126cd and the full sign-off, at 4 threads
(8 in detailed routing).
The run was made with ``make -o`` on the tree and route checkpoints,
because the tree script has changed since (ca79291).

Repair on the routed database
-----------------------------

The repair itself repeated run ``fourth-pass`` exactly, on the flow's own
extraction:

===================  ==============  ==============
figure               before repair   after repair
===================  ==============  ==============
setup at SS          -15.1 ps        +7.3 ps
hold at SS           -30.3 ps        +5.0 ps
hold at FF           -42.2 ps        +3.6 ps
slew violations      80              0
===================  ==============  ==============

Five cells took a faster threshold voltage, 21 hold buffers and 23 slew
buffers went in, and five SLVT cells remain.

Two ways of routing the change were tried.
In run ``fourth-pass`` only the 2,891 nets whose pins changed lost their
wires, and the others lost their guides; the router stalled at 226
violations, mostly M2 shorts.
The first attempt here also rerouted every kept net with a guide on M1 to
M3 within 0.5 um of one of the 1,451 new, resized or moved cells (16,374
nets).
It went from 46,916 violations to 2,831 in two iterations, and then
stopped:

.. code-block:: text

   [ERROR DRT-1231] Pin u_bank0.s4_target\[9\]$_DFF_P_/SI does not have access point
   Error: repair.tcl, 271 DRT-1231

The pin belongs to a net that kept its wire.
The router computes pin access only for the nets that it routes (5,152
pins here), and it had ripped that net up while clearing a violation.
The stage now destroys every wire and routes all 112,748 nets on their
guides, the old ones where a net's pins stayed and the incremental global
route's where they changed:

.. code-block:: text

   38663 8573 7460 361 25 4 4 0   (violations after each iteration)
   [INFO DRT-0267] cpu time = 09:39:26, elapsed time = 01:18:37, memory = 18828.07 (MB), peak = 22265.53 (MB)

The stage took 5,998 s and 22.8 GB, of which 79 minutes were the detailed
route and 9 minutes its pin access.
The final stage reads the repaired database again.

Sign-off
--------

``signoff run`` ran whole (not in parts) with 8 jobs, beside the tree
repair and global route of run ``fifth-pass``.
Every check of function, equivalence, crossings, placement, grid,
macros, power, DRC and LVS passed; DRC passed on this layout for the
first time.
The clock checks passed 115 minutes in (port skew and clock pin slew,
17 of 17 items, where run ``third-pass`` missed both), as did the SDC,
exception and constraint checks.
The routing and static IR drop checks had not finished when the full run
was stopped, so they were run again alone on the same final database
(``signoff run --only routing,ir``), and both passed:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 2938 s
         drop/VDD: 1.0767 % (at most 2.5), 7.54 mV at wire13300 (95.094, 145.53)
         drop/VSS: 0.60671 % (at most 2.5), 4.25 mV at u_bank0.sram_clock_tap (112.266, 274.86)
   FAIL  routing      6 of 7 items passed, 3494 s
         rules: 0 violations   opens: 0 of 116219 signal nets open   shorts: 0 shorts
         fail pending/*: nothing fails under the pending row snoop_filter:routing: remove the row

The only failure is the pending row, which has been removed.
Before it passed, the routing check had written 247 markers in its five
strips at one tile size (94 in the first), and the router's own
``drt::check_drc`` had found 123 in the first strip of the final
database, although the repair's detailed route had ended with none.
The check then runs the same strips at a second tile size: the first
strip gave 6 markers there, none of them among the 94, and the check
keeps only markers found at both sizes.
A bare ``drt::check_drc`` reports false markers along the edges of its
own tiles, which the sign-off leaves out, so the markers of the first
tile size were not faults of the layout.

Timing with sign-off's own extraction:

.. code-block:: text

   FAIL  slack        35 of 38 items passed, 5029 s
         fail setup/func/SS: -0.004752 ns (at least 0), snoop_addr[1] to u_ingress.g_bank[0].g_update_older[2].older[0]$_DFF_P_/D; 1 of 32159 endpoints miss
   OPEN  electrical   11 of 13 items passed, 5019 s
         fail slew/func/SS: 5 pins over; worst u_bank2.g_decode[10].u_decode.codeword[5]$_DFF_P_/SI 0.3245 ns (at most 0.32)

The two other failures of ``slack`` are the pending hold rows, which no
longer fail: hold is met in both modes at every corner (+1.4 ps at SS,
+6.1 ps at TT, +0.7 ps at FF), against -65.1 ps in run ``third-pass``.
The one setup miss is an input path.
Its budget refers to a port register of bank 1 clocked at 465 ps, while
the capturing register of the ingress is clocked at 371 ps behind its
gate's balance chain, so the 625 ps budget arrives 94 ps late for it.

=============================  ==============  ===================
figure                         third-pass      fourth-pass-repair
=============================  ==============  ===================
setup at SS                    -48.2 ps, 5     -4.8 ps, 1
hold at SS, TT, FF             -65.1, -60.4,   +1.4, +6.1, +0.7 ps
                               -62.2 ps
slew over 320 ps at SS         78 pins         5 pins
DRC                            no result       pass
routing                        pass            pass
static IR drop, VDD and VSS    pass            1.08%, 0.61%
=============================  ==============  ===================

The project's own checks on the final netlist: the routed floorplan
check passed (53.6% utilisation), the scan shift compared 2,061 bits
over eight chains with no error, and the idle power check failed at
17.65% against 15%:

.. code-block:: text

   workload standard-cell power 21.551 mW (sequential 7.072, combinational 8.658, clock 5.821; macros 14.952 mW not counted)
   idle power 3.804 mW (cells 2.257, macros 1.547)
   POWER FAIL idle power is 17.65% of the workload's standard-cell power

In idle the clock network draws 2.00 mW, 52.6% of the total.
Per instance (``report_power -instances`` with the idle activity and the
check's own extraction), the part of the clk tree ahead of the gates,
which toggles while every gate is shut, draws 2.14 mW:

=======================================  =====  ========
cells ahead of the gates                 count  idle mW
=======================================  =====  ========
BUFx2 of the balance and delay chains      536     0.711
BUFx12 tree buffers                         83     0.785
BUFx8 tree buffers                          36     0.266
BUFx4 tree buffers                          19     0.079
other buffers and inverters                 12     0.062
free registers (clock pins)                167     0.170
clock gates                                219     0.066
=======================================  =====  ========

The same count on the trunk tree (run ``trunk-tree``, before routing)
gives 269 chain buffers, 71 BUFx12, 40 BUFx8 and 30 BUFx4 ahead of the
gates; at the per-cell figures above that is about 1.73 mW, or an idle
ratio near 15.7%, still over the limit.
