Run rebuild
===========

The machine was replaced between sessions, so the build of run
``clean-pass`` was lost and every stage was built again from a fresh
clone with an empty build folder, by one ``make signoff``.
Every flow stage now runs at 12 threads (commit cc2c3a4, ``FLOW_THREADS``
in the Makefile, also in each stage's content hash), where placement,
the tree and the repair ran at 4 and the detailed router at 8.
Synthesis and floorplan ran at commit cc2c3a4 and every later stage at
ed61f2d or after; commits ea9c7cc (tree), ed61f2d (repair) and the later
ones landed before the stage that reads them started.

Stage times
-----------

================  ============  ==============  ===========
stage             this run, s   clean-pass, s   peak memory
================  ============  ==============  ===========
synthesis         174           338             0.3 GB
floorplan         15            25              0.9 GB
power grid        139           324             3.1 GB
placement         1,153         2,133           1.9 GB
clock tree        1,725         4,148           3.6 GB
tree repair       172           418             2.9 GB
================  ============  ==============  ===========

The placed database is the same file, bit for bit, as the one that CI
built from a clean clone at the same thread count (SHA-256 2b9382be).

Clock tree
----------

The tree is that of run ``clean-pass`` in its balance and port-skew
figures: 217 balance buffers in 108 chains behind gates, and the
port-skew loop took two alignment buffers out, from 45.1 to 33.4 ps
estimated at SS.
The last slew pass, which now runs until a round changes nothing
(commit ea9c7cc), settled in its eighth round, with two splits in each of
the two rounds after the old limit:

.. code-block:: text

   clock buffers, round 5: 0 of 2642 grown, 2 split
   clock buffers, round 6: 1 of 2644 grown, 0 split
   clock buffers, round 7: 0 of 2644 grown, 0 split

It did not remove the far pin of run ``clean-pass``.
On the tree stage's database, timed with propagated clocks and the M5
rc that the pass uses, four tree buffers are over the 45 ps target,
although the pass's last round found none:

==============================================  ===============================  =======
buffer                                          loads                            slew ps
==============================================  ===============================  =======
``clkbuf_4_13_0_u_bank3.check_clk``, BUFx12     ``decide_victim[1]``, 155 um     167.5
``wire13299``, BUFx12f                          the channel 1 trunk              93.6
``wire13300``, BUFx12f                          a trunk                          90.9
``clkbuf_4_5_0_u_bank3.check_clk_repeat_47``    ``decide_victim[0]``, 79 um      52.4
==============================================  ===============================  =======

The two BUFx12f are the tree builder's wire repeaters, whose size is not
in the pass's ladder, so the pass skips them.
Why the pass read the two BUFx12 loads under the target is not yet
found.
The figures come from a timing session on ``cts_tree.odb`` outside the
flow; that script is not part of the repository.
The route stage's repeaters then found the two register pins and added
three repeaters in two rounds, and the tree repair left -100.4 ps of hold,
as in run ``clean-pass``.

The clock lead of the macros at FF after the tree repair, with placement
parasitics, is 25.3 ps for bank 0 (26.7 ps in run ``clean-pass``) and
42.1 to 58.4 ps for the others, against 30 ps, with 40 hold buffers before
macro pins.
