Run port-skew
=============

An analysis of the port-skew miss of run ``sixth-pass`` and a trial of
the fix on the tree of the clean build.
Sign-off had failed one clock item on that layout:

.. code-block:: text

   fail port_skew/func/SS/clk: 0.074956 ns (at most 0.0625), reset$_DFF_P_/CLK at 0.5655, mean 0.4905; 130 of 2861 port registers over

Cause
-----

The tree stage aligns the clock arrivals with placement parasitics and the
platform's clock wire rc, which is that of M5.
The clock arrivals of all 14,448 ``clk`` registers were read at SS in mode
func from the final database of run ``sixth-pass``, once with its
extracted parasitics and once with the placement estimate of the tree
stage.
Each arrival is taken midway between early and late and measured from the
mean of all registers, as sign-off measures port skew.

======================  ============  ==================  ========================
parasitics              mean arrival  port registers      error of the estimate
======================  ============  ==================  ========================
extracted (SPEF)        490.5 ps      -70.3 to +75.0 ps
estimate, M5 rc         514.9 ps      -44.0 to +46.9 ps   rms 16.8 ps, ports -22.9
======================  ============  ==================  ========================

The estimate had the port registers 23 ps too early on average against
the mean, so a tree that read 47 ps of port skew at the tree stage signed
off at 75 ps.
The error is regional.
The north band, whose delay is mostly the ten small buffers of its trunk
chain, kept its arrival after routing, while the rest of the tree, whose
delay is mostly wire, came out about 25 ps faster at SS.
The latest port registers lie in the north band (``snoop_*``,
``response_*``, ``update_*`` and the reset register), and the earliest are
the first flops of scan chain 0 under the write gate of bank 3, which the
scan ports reach in mode func.

Fit of the clock wire rc
------------------------

The same database was timed with seven other clock wire rc pairs, each
given as a fraction of M5's resistance (R) and capacitance (C).
The error is that of each register's offset from the mean, estimate less
extraction.

=============  ============  =========  =========  ==========================
rc             mean arrival  error rms  error max  port registers, mean error
=============  ============  =========  =========  ==========================
R, C (M5)      514.9 ps      16.8 ps    56.6 ps    -22.9 ps
R, 0.8 C       487.2 ps      13.9 ps    46.4 ps    -15.7 ps
R, 0.65 C      466.7 ps      12.8 ps    42.3 ps    -10.2 ps
0.5 R, 0.8 C   465.0 ps      11.3 ps    36.1 ps    -4.1 ps
0.5 R, C       489.4 ps      11.4 ps    41.0 ps    -9.5 ps
0.35 R, C      481.6 ps      10.7 ps    37.2 ps    -5.5 ps
0.25 R, 0.9 C  464.8 ps      11.0 ps    35.3 ps    -0.6 ps
0.35 R, 1.2 C  503.4 ps      11.0 ps    41.6 ps    -9.8 ps
=============  ============  =========  =========  ==========================

A third of M5's resistance at M5's capacitance (0.0068 and 0.172 in the
platform's units) fits best overall.
With it, the error at the port registers ranges from -21.6 to +24.7 ps
(5th to 95th percentile -15.2 to +1.8 ps).
What remains is regional: banks 2 and 3 are estimated about 20 ps late and
banks 0 and 1 about 18 ps early.
The fit was made with throw-away scripts that are not kept in the
repository.

Fix
---

Commit 96ff8b9 changes the tree stage in two ways.

* The arrivals are aligned with the fitted clock wire rc.
  The slew of the tree is still settled with the M5 rc, which gives the
  higher, safer slew.
* After the macro taps, a loop measures port skew as sign-off does, at FF
  and SS, on the registers that the ports reach through the flow's
  constraints (2,869, the scan outputs included).
  While the worst figure is over 25 ps, the latest register loses the
  nearest buffer of an alignment chain on its clock path, or the earliest
  register's own clock net gets a small buffer, and the change stands if
  the worst figure falls.

Trial
-----

The loop was run alone on the tree of the clean build (commit def9438,
before the fix), with the fitted rc.

.. code-block:: text

   port skew: 2869 clk port registers, worst 63.3 ps at SS (bank_update[215]$_DFF_P_/CLK)
   port skew, change 0: worst 51.6 ps at SS (bank_update[215]$_DFF_P_/CLK)
   port skew, change 1: worst 38.2 ps at SS (bank_update[215]$_DFF_P_/CLK)

Both changes took a buffer out of the north trunk chain.
Then no change lowered the worst figure, since the latest registers (the
gate of ``u_ingress.g_bank[3].g_update_position[0]``, +36.5 ps) and the
earliest ones (the gates of ``u_ingress.g_bank[0].g_snoop_position``,
-29.8 ps) both lie under the north trunk.
A variant that also moved late gates up the tree, put buffers behind
early gates, and accepted a change that drew the setting register in
without raising the worst figure reached 36.4 ps after seven changes, at
about a minute per trial, and was not kept.

Clean build
-----------

The clean build then ran the tree stage at commit 96ff8b9, with the
fitted rc for every alignment step.
The tree came out with less port skew before the loop (45.1 ps against
63.3 ps), and the loop took two buffers out:

.. code-block:: text

   port skew: 2869 clk port registers, latest +45.1 ps at SS (u_ingress.g_bank[1].snoop_head[54]$_DFF_P_/CLK), earliest -15.1 ps at SS (u_egress.g_bank[1].count[0]$_SDFF_PP0_/CLK)
   port skew, change 0: latest +33.9 ps at SS (u_ingress.g_bank[1].snoop_head[54]$_DFF_P_/CLK), earliest -20.3 ps at SS (u_ingress.g_bank[0].g_snoop_position[7].set[3]$_DFF_P_/CLK)
   port skew, change 1: latest +26.1 ps at SS (u_csr.report[72]$_DFF_P_/CLK), earliest -33.4 ps at SS (u_ingress.g_bank[0].g_snoop_position[7].set[3]$_DFF_P_/CLK)
   port skew: 2 alignment buffers taken out, 0 added on port register nets

The estimate leaves 29 ps to the limit.
The fit's regional error lies in the design's favour at the earliest
registers, since bank 0 came out later than estimated on run
``sixth-pass``.
This is not a sign-off figure; the routed layout gives that.
