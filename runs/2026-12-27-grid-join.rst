Run grid-join
=============

A trial of the power grid alone, on the floorplan of RTL b7ac170, after
static IR drop failed with the supply fed from bumps (run
``ir-sources``: 11.06% on ``VDD`` at the bottom macro of bank 2 and
15.54% on ``VSS`` at the bottom macro of bank 0).

Cause
-----

The grid generator ends every M8 strap at the last M9 strap of its net.
Over the macros the M8 straps of ``VDD`` therefore spanned x = 11.72 to
34.92 um in bank 0, 98.12 to 121.32 um in bank 1, 130.52 to 164.52 um in
bank 2 and 227.72 to 250.92 um in bank 3, and those of the channels began
at their own first strap (44.12 um in channel 0).
Below the north band each macro column was a grid of its own, joined to
the rest only through its M9 straps.
A column without a bump of one rail drew that rail's current from the
north band, about 200 um away.

Fix
---

After the grid is generated, every M8 strap over a macro is carried to
the edges of its column.
The straps of banks 1 and 2, which lie at the same heights, overlap by
0.5 um at their seam.
Where the first channel strap of the same net lies within 6 um of a
column and no M8 of the other net lies on the way, the strap crosses the
halo to it and takes a via there.
This joined 3,960 ``VSS`` straps of the edge columns to channel straps
and no ``VDD`` strap, since the first ``VDD`` strap of each channel lies
more than 6 um from the column.

.. code-block:: text

   VDD: 10791 m8 straps carried to their column edges, 0 joined to a channel strap
   VSS: 10536 m8 straps carried to their column edges, 3960 joined to a channel strap
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

Trial
-----

The power-grid stage was run on the floorplan, and OpenROAD's
``analyze_power_grid`` was run on its database with 3 mW on each macro
and no standard cells, fed at the bump points of the integration notes
(50 um per rail, each bump on the nearest M9 strap of its rail).
The trial script was not kept; it is not a sign-off figure.

=========  ==================================  ==================================
rail       before                              after
=========  ==================================  ==================================
VDD        16.09%, bank 2 bottom macro         1.39%, bank 2 middle macro
VSS        21.87%, bank 0 bottom macro         1.52%, bank 0 bottom macro
=========  ==================================  ==================================

The trial reads more drop than sign-off on the old grid (16.09% against
11.06% on ``VDD``), so it is taken only as a comparison of the two grids.
The sign-off figure of the new grid comes from the first full layout built
on it.
The ``VDD`` straps of the edge columns still meet their channel's only in
the north band, so the bump map must place a ``VDD`` bump over each edge
column; the integration notes say so.
DRC of the new shapes has not run yet.

Trial with the cells
--------------------

A second trial took the instance powers of the sign-off power check of
run ``ir-sources`` (73.48 mW at TT in the workload, 3 mW on each macro)
and the same bump points, and solved each rail with OpenROAD's
``analyze_power_grid``, at the kit's sheet resistances.
On the database of run ``ir-sources`` it gives sign-off's figure exactly
(11.06% on ``VDD``), so the method stands.
It was then run on the placed database of the clean build, whose grid is
the new one.
Its clock tree and repair buffers are not placed yet, so 96,734 instances
matched by name and carry 66.42 mW, 90% of the total.
The trial script was not kept.

=========  ============================  ============================
rail       old grid, ``ir-sources``      new grid, clean build placed
=========  ============================  ============================
VDD        11.06% (73.48 mW)             0.97% (66.42 mW)
VSS        15.54% (sign-off)             1.21% (66.42 mW)
=========  ============================  ============================

Scaled to the full power, the new grid would drop about 1.1% on ``VDD``
and 1.4% on ``VSS``, against the 2.5% limit.
This is not a sign-off figure.
