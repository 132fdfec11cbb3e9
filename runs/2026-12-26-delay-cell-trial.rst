Run delay-cell-trial
====================

The clock tree of commit 937c0f7 on the placement of run ``fourth-pass``
(RTL b7ac170), with the balance and delay chains built from the kit's
delay cell ``HB2xp67_ASAP7_75t_L`` instead of ``BUFx2_ASAP7_75t_L``, at
4 threads, then the timing repair after the tree.
The change was made in a working copy and is not in the flow, because
the trial was worse than run ``trunk-tree``.

Cause
-----

In the idle run the clock network draws 2.00 mW of 3.80 mW (run
``fourth-pass-repair``), and the buffers of the chains ahead of the
clock gates are a third of it, since they toggle while every gate is
shut.
With the kit's TT and SS Liberty, a chain of four cells with no wire
load gives:

=====================  ==================  ==================  =============
cell                   SS rise per cell    slew at SS          TT power
=====================  ==================  ==================  =============
BUFx2_ASAP7_75t_L      17.5 ps             8.9 ps              1.00
HB1xp67_ASAP7_75t_L    19.0 ps             11.7 ps             0.47
HB2xp67_ASAP7_75t_L    31.9 ps             17.2 ps             0.57
HB4xp67_ASAP7_75t_L    61.1 ps             27.8 ps             0.75
=====================  ==================  ==================  =============

Per picosecond of delay, the HB2xp67 chain draws about a third of the
power of a BUFx2 chain.

Change
------

``clock_delay_buffer`` became ``HB2xp67_ASAP7_75t_L`` for the chains
ahead of the north tap, ahead of free registers, for hclk and for the
balance.
The free-buffer sizes start at a new ``clock_small_buffer``
(``BUFx2_ASAP7_75t_L``), a delay cell whose loads see more than the slew
target becomes that buffer, and the tree walks treat the delay cell as a
buffer.

Results
-------

The chains measured 23.2 ps at FF and 43.9 ps at SS per cell in place.
With placement parasitics, against run ``trunk-tree``:

===========================================  ===============  ================
figure                                       trunk-tree       delay-cell-trial
===========================================  ===============  ================
branches from the median after the balance   -18.4 to +34.5   -26.8 to +44.8
chain cells added by the balance             360              153
setup after the tree, then repaired          -145.2, +1.6 ps  -181.4, 0.0 ps
hold after the tree, then repaired           -122.5, -94.3    -202.6, -161.0
hold buffers after the tree                  4,513            4,104
macro clock lead at FF, banks 0 to 3         43.2 to 85.8 ps  1.1 to 115.9 ps
hclk against clk in shift mode, error        35.8 ps          60.0 ps
chain cells ahead of the gates               269 BUFx2        42 HB2xp67,
                                                              98 BUFx2
===========================================  ===============  ================

The delay cell slows more from FF to SS (1.89 times) than the tree's
buffers and wires (1.67 times), so a chain that meets its target at FF
misses it at SS, and the balance stopped with wider branches.
The hclk chain was left empty, since one cell made the error at one
corner worse, and bank 2's macros led its registers by 1.1 ps at FF
against the 30 ps target.
From the per-cell idle figures of run ``fourth-pass-repair`` (and 0.57
of a BUFx2 for the delay cell), the buffers ahead of the gates draw about
1.30 mW against 1.48 mW on the trunk tree, a saving near 0.18 mW.

Decision
--------

Not adopted: the saving is about a tenth of the clock network's idle
power, while hold after the repair is 67 ps worse and bank 2's macro
lead fails.
The buffers that toggle in idle are mostly the tree's own BUFx12 and
BUFx8 on long wires to sparse clock gates (71 and 40 on the trunk tree,
against 269 chain buffers), so the next idle fix belongs there.

Not checked: the trial was not routed, and its idle power was not
simulated; the figures above are estimates.
