Run grid-drc
============

A trial of the flow's KLayout deck on the power grid of the clean build
(commit def9438, grid of commit 5cff946) before any sign-off ran on it.
The grid stage's database was streamed with the kit's cells, the layers
M6 to M9 and V6 to V8 were kept, and the deck ran on them.
Sign-off judges only the rules that stock blocks do not break, so the
table splits the markers that way.
The trial scripts were not kept.

Markers
-------

=====================  ===========  ==========  ================  ===============
rule                   grid before  clean       straps only       joins redrawn
                       5cff946      build       carried           (final stage)
=====================  ===========  ==========  ================  ===============
M8.S.1                 0            356         354               0
M8.S.4                 0            24          0                 0
M8.S.5                 0            90          0                 0
M8.L.1                 0            3,783       387               0
V8.W.1                 0            8,624       4,332             0
V8.S.1-2               0            19,986      4,098             0
rules stock blocks     88,716       63,875      90,046            92,144
break too
=====================  ===========  ==========  ================  ===============

The markers of M8.S.4, M8.S.5 and V8.S.1-2 on the clean build's grid lie
at the column edges that face a channel (x near 35, 90 and 220 um); the
other rules were not located.

Cause
-----

The grid stage carries the macro straps to the column edges and across
the halo to the first channel strap of their net.
It took every m8 box over a macro for a strap.
The macro grid also holds 40 nm m8 boxes, all narrower than 1 um in the
grid generator's own output, and carried from both of their ends these
became 40 nm lines across the whole column and into the channel.
The joining vias, one for each carried box, were the macro grid's strap
via of 2 by 14 cuts, placed at the centre of the box on the channel
strap, where they fell 32 nm from the cut rows that the channel's own m8
straps already have there (V8.S.1-2 wants 57 nm) and overlapped them
(V8.W.1).
Carrying only the 200 nm straps (column "straps only carried") removed
the 40 nm lines but left the vias.

Fix
---

Commit 0b4737a redraws the joins in the final stage, since no signal is
routed on m8 or above and the routing does not see them.
It takes out the carried 40 nm lines, the strap pieces that run more
than the halo past their column, and the vias at their far ends, carries
those straps to the column edge again, and then joins each strap that
ends at an open column edge in one of two ways:

* over a stack pad of its net under the first channel strap, which
  already has its vias to m9, with nothing else within 90 nm;
* with the macro grid's own strap via on the channel strap, where the
  strap runs 90 nm clear of every other m8 shape.

90 nm clears the widest m8 spacing rule outside those that stock blocks
break too (M8.S.5, 80 nm).

.. code-block:: text

   grid joins taken out: 17076 m8 boxes, 3960 vias; 981 straps carried to the column edge again
   VSS joins at the column edge x = 35.41 um: 79
   VSS joins at the column edge x = 97.11 um: 79
   VSS joins at the column edge x = 163.61 um: 79
   VSS joins at the column edge x = 225.30 um: 79
   grid joins drawn: 316, 172 of them on stack pads

No ``VDD`` strap of the channels lies within 6 um of a column edge, so
``VDD`` gets no join, as before.
The grid stage itself is unchanged, so that the clean build keeps its
placement and routing; its joins are replaced in the final stage.

IR drop
-------

The IR trial of run ``grid-join`` (OpenROAD's ``analyze_power_grid``
with the instance powers of the last sign-off power check and the bump
points of the integration notes) was run on the placed database of the
clean build with each grid.

=========  =========================  =========================
rail       joins of the grid stage    joins redrawn
=========  =========================  =========================
VDD        0.97%                      1.03%
VSS        1.21%                      1.84%
=========  =========================  =========================

The redrawn joins are a third of the old ones in number, so ``VSS``
drops more.
With the remaining 10% of the power (clock tree and repair buffers) the
drop would be about 2.0% on ``VSS`` against the 2.5% limit.
This is not a sign-off figure.
