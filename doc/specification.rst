Specification
=============

The snoop filter lets a core with a virtually indexed and tagged L2 answer
snoops that the mesh sends by physical address.
It keeps one entry for each line resident in the core's private L2 (512 KB,
8 ways, 8,192 lines) in a physically indexed table of 12,288 entries: four
banks of 256 sets with twelve ways each.
A snoop that misses is answered from the table alone.
A snoop that hits a line which the L2 must give up sends the L2 a command
and is answered once the L2 reports the command carried out.
The ports, registers, codes and the behaviour seen from outside are given
in :doc:`interface`.
This page describes how the design meets them.

The block runs at 800 MHz (``clk``, one quarter of the DDR5-6400 interface
clock) and its control registers at 200 MHz (``hclk``).
It is built in the ASAP7 PDK with twelve ``fakeram7_256x256`` macros and
about 98,000 standard cells.

Units
-----

=================  ==========================================  ==============================================================
unit               modules                                     function
=================  ==========================================  ==============================================================
ingress            ``sf_ingress``                              notice port register; steering by ``addr[1:0]``; a queue per
                                                               bank and source with its head in a register; pending-snoop
                                                               queue and victim-table reservation at acceptance
bank, four copies  ``sf_bank``, ``sf_secded_encode``,          set read, correction of twelve entries and the pointer, tag
                   ``sf_secded_decode``, ``sf_sram``           compare, decision, read-modify-write, set-busy interlock,
                                                               replacement
pending unit       ``sf_pending_queue``, ``sf_victim_table``   16 pending-snoop entries and 16 victim entries, each compared
                                                               against every issuing snoop and every arriving notice in one
                                                               cycle; release and replay
egress             ``sf_egress``                               merge of the banks and the pending unit into the response
                                                               and command ports
control            ``sf_csr``                                  AHB-Lite slave, configuration, ECC counters and log
crossings          ``sf_handshake``, ``sf_sync``               four-phase handshakes (configuration to ``clk``, ECC records
                                                               to ``hclk``) and two-flop synchronisers
wrappers           ``sf_sram``, ``sf_clock_gate``,             the only modules that instantiate PDK cells or macros
                   ``sf_sync``
=================  ==========================================  ==============================================================

Bank pipeline
-------------

Edge 0 is the edge at which ``snoop_valid`` and ``snoop_ready`` are both
sampled high.

=========  ============  ===================================================================
stage      ends at edge  work
=========  ============  ===================================================================
ingress    0             pending-snoop entry written; into an empty bank queue the snoop
                         loads the queue head and the bank's lookup register straight from
                         the port, in the 625 ps that the mesh's input budget leaves
                         (updates enter their queue after a 500 ps budget, and notices a
                         port register)
issue      1             arbitration (replays, then updates, then snoops), set-busy check,
                         SRAM port reservation, compare of the lookup register with the
                         pending unit; SRAM address and enable registers loaded beside the
                         macros
read       2             the three macros sample the address
capture    3             632 read bits (twelve entry codewords and the pointer) captured
                         beside the macro pins
check      4             SEC-DED on twelve entries and the pointer, tag compare on the
                         corrected tags, hit vector, free way and victim choice
decide     5             new state, new row encoded, response or command registered at
                         the egress, write data registered
write      6             the macros write the row
=========  ============  ===================================================================

An uncontended snoop's first output is registered at edge 5 and taken at
edge 6, a latency of 6 cycles against the mesh's limit of 7.
The spare cycle is kept for a register slice on the long north-south wires
between the north band and the bank channels, if placed timing asks for
one.

A set is busy from issue until its write.
An operation on a busy set waits in its bank queue, so the operations on
one set are applied in acceptance order and the 768-bit row needs no
bypass.
The queues of one bank also hold an age mask, so that an operation never
issues while an older operation of the other source waits for the same
set.
Each bank has one SRAM port: an operation issued at cycle t reads at
t + 1 and, if it writes, writes at t + 5, and the issue stage never places
a read in a cycle that an earlier operation has taken for its write.

Bank load
~~~~~~~~~

With snoops and updates spread evenly over the banks and one snoop in ten
hitting, each bank sees 0.25 snoop reads, 0.125 updates (a read and a
write each) and up to 0.025 hit writes per cycle.
That is 0.53 port cycles per cycle.
Only an operation that writes takes the port a second time, and the issue
stage gives up only the cycle in which a writing operation is in decide,
since a read issued then would meet that write.
A bank can therefore issue one operation per cycle while none of them
writes, and one every second cycle while all of them write.
Each source offers a bank a candidate only every other cycle (see
`Stage timing`_), and the bank's four egress credits, each held by a snoop
or fill for five cycles or until its command leaves the buffer, allow at
most 0.8 snoops and fills per cycle.
At the offered mix an operation needs 1.4 port cycles, so the port limits
a bank to about 0.7 operations per cycle against the 0.375 offered.
Notices and back-invalidates take no SRAM cycle, since a fill's own write
carries its back-invalidate.

Stage timing
~~~~~~~~~~~~

The capture stage was expected to be the tightest, but the first
placement showed the issue stage failing by 654 ps and every other stage
passing (run ``first-placement``).
The macro's clock-to-output is 218 ps in its typical view, 240 ps after
the 10% derate that sign-off applies to a typical-only view, and the clock
pins of the macros are tapped ahead of their bank's registers (see
`Clocks`_), which adds that lead to the read path.
The check stage holds a 52-bit SEC-DED decode and correction, a 36-bit tag
compare, a 12-way priority select and the victim choice, all from
registers.
The issue stage is built so that nothing in it waits for another part of
it:

* Each bank queue keeps its head in a register at position 0 and shifts on
  a pop, so no pointer selects the head.
  The entries behind a snoop head hold only their pending-entry index and
  set, and the head's line is refilled from the pending entry.
* A lookup register per bank holds the line that the bank will look up
  next, so the compare against the 16 pending-snoop entries and 16 victim
  entries (32 in all) starts from a flop.
  A record decided in the same cycle needs no compare, because its set is
  still busy.
* Arbitration does not wait for the compare.
  A snoop that must park still takes its issue slot and its credit, and
  returns the credit from the issue register.
  The compare does gate the SRAM enable, so a parking snoop reads nothing,
  and the park flag stops it in the issue register.
  It never reaches the check stage and counts no ECC event.
* The decision to take a candidate is registered, and the queue and replay
  bookkeeping runs from that register.
  A source can therefore offer a bank a new candidate only every other
  cycle, which still leaves each bank twice its offered load.
* The park is written into the pending entry one cycle after the compare.

The issue stage's logic is about 0.70 ns at the slow corner before
placement.

Pending unit
------------

Every accepted snoop is given a pending-snoop queue entry at acceptance,
and keeps it until its response enters the output register.
A response that cannot go straight into the output register waits in that
entry, and the entries with a response ready are served in turn, so the
response port can run every cycle without a buffer per bank.
Commands do go through a small buffer per bank (four entries), and a bank
issues a snoop or fill only while it holds one of four credits for that
buffer, so a decided command always has room.
``snoop_ready`` therefore falls only when all 16 entries are in use or a
bank's snoop queue (eight entries) is full.
An uncontended snoop holds its entry from acceptance at edge 0 to decide
at edge 5.
The allocator offers a free entry from a register, which takes the entry
from the pool a cycle before acceptance and returns it a cycle after
decide, so at one snoop per cycle at least seven entries are in flight.
About two more are owners waiting for the L2, and the rest cover snoops
that wait in their bank queues or park.
An entry is *in flight* while its snoop travels through a bank, a *waiter*
while it is parked, and an *owner* while its command is outstanding.
A released waiter keeps its entry with the released bit set and replays
through its bank ahead of new operations.
Replays ignore released entries when they compare, so two released snoops
of one line never park on each other.

Each accepted fill reserves a victim-table entry at acceptance and returns
it at decide unless it back-invalidates.
The victim table has 16 entries, sized in :doc:`interface` (Flow control)
with the entries held by fills in flight counted.
Eight entries, the first sizing, left those out and stalled updates at a
notice delay of 10 to 20 cycles.

Command identifiers 0 to 15 name pending-snoop entries and 16 to 31 name
victim entries, so a notice frees exactly the record that it names and the
five-bit identifier is used in full.
A notice's address is compared in the same cycle with all 16 pending
entries, all victim entries and the entries being written, and every
waiter of that line is released.
Because a park is written one cycle after its compare, a registered flag
marks the entry during both cycles, and a notice for its line in either
of them releases the snoop at once.
That compare closes the race between a snoop parking and the notice that
would free it.
New operations of a bank wait while the bank holds any released waiter,
so replays go first.

Error correction
----------------

Each entry is a 52-bit extended Hamming codeword in a 64-bit field, four
fields to a macro row, and the set's replacement pointer is an 8-bit
codeword in spare bits of way 0's field.
The codes and the row layout are given in :doc:`interface`.
An entry with an uncorrectable error is written back unchanged and never
matches, receives a fill or becomes a victim, so a fill into its set can
always proceed without waiting.

Memories and sizing
-------------------

===========================  =========================================================
item                         value
===========================  =========================================================
macro                        ``fakeram7_256x256``, 33.25 x 84 um, single port
macros                       twelve, three per bank
row                          256 bits: four 64-bit fields
read path                    218 ps typical clock-to-output, 240 ps after derate
standard cells               about 98,000 synthesised at twelve ways (97,588),
                             14,643 of them flip-flops, 12,856 um\ :sup:`2` at SS
===========================  =========================================================

The planned size of the block is the size measured on the synthesised
netlist of the frozen RTL (b7ac170, run ``fourth-pass``): about 98,000
standard cells, of which 14,643 are flip-flops, with 12,856 um\ :sup:`2`
of cell area in the SS Liberty of the kit, besides the twelve macros.
Each bank captures 632 read bits and holds the corrected row and the write
data in two more registers of about that width.
The queues, the pending unit and the victim table hold most of the other
flip-flops.
The design is parameterised for eight ways (two macros per bank) only to
count cells at the first synthesis (run ``first-placement``), where eight
ways saved only a sixth of the cells.
Twelve ways are kept, since they give a full set for about one fill in ten
rather than one in two.
Every figure that rests on the macros' typical-only Liberty is an estimate.

The table of cells by unit is made by ``make unit-cells`` on the
synthesised netlist of the frozen RTL.

===============================  ======  =====  ==========  ===================  ======
unit                             cells   share  flip-flops  area (um\ :sup:`2`)  macros
===============================  ======  =====  ==========  ===================  ======
bank 0                           12,990  13.3%  2,264       1,815.6              3
bank 1                           13,124  13.4%  2,264       1,834.4              3
bank 2                           13,150  13.5%  2,264       1,836.5              3
bank 3                           15,232  15.6%  2,264       2,041.1              3
ingress                          12,548  12.9%  1,880       1,537.8
pending-snoop queue              12,170  12.5%  1,320       1,467.0
victim table                     8,388   8.6%   784         1,046.9
egress                           6,030   6.2%   1,171       817.6
control, status and crossings    2,625   2.7%   431         332.6
top level                        1,331   1.4%   1           126.8
total                            97,588  100%   14,643      12,856.3             12
===============================  ======  =====  ==========  ===================  ======

Flip-flops, clock gates and macros keep the name of their unit in the flat
netlist.
A register on a signal between units is named after the top-level signal
and is counted with the unit that drives it.
A cell named by technology mapping is counted with the unit of the nearest
named cells or output ports in its fanout, in cell stages, and where these
lie in several units, with the unit reached by the most shortest paths.
A tie is settled in the same way on the fanin cone.
The top level holds the registered reset and three cells on its fanout,
307 cells that reach only output ports, and 1,020 cells that feed several banks alike and are fed
alike by several units.

The rule counts logic with the unit that registers its result.
Against the synthesis statistics by module, in which the banks stay
modules of their own, banks 0 to 2 come out 1.4 to 1.8% smaller (186 to
236 cells) and bank 3 15.3% larger (2,017 cells).
The difference at bank 3 is about 2,000 cells of the pending-snoop
compare whose nearest register is bank 3's ``issued_park``.

Clocks
------

``clk`` enters at the middle of the north edge and runs a trunk down each
of the two logic channels.
A root buffer beside the port drives three wires, each from a driver of
its own placed at the root: one to the north band and one to each
channel.
Each wire ends on a tap buffer at the centre of its region's gates and
free flip-flops, and the tree builder builds below the taps only.
Given the whole block, the tree builder put its branch points on the
centre macro columns, and legalisation moved them into channel 0, which
left the subtrees of banks 2 and 3 behind a 118 um wire and up to 107 ps
after the median in run ``fourth-pass``.
Below a tap, the tree builder feeds up to twelve gates within 80 um from
one leaf buffer, where its default of four gates to a leaf gave 56 leaves
for 219 gates.
The taps are then aligned: a region whose flip-flops reach their median
arrival more than 12 ps before the latest region's gets a chain of small
buffers ahead of its tap.
Each bank's pipeline registers and the clock pins of its three macros sit
behind stage gates (``sf_clock_gate``, one per stage group), with enables
registered one cycle ahead from the stage valids.
The stage gates hang on the register tree directly, with no bank gate in
front of them.
A gate there would sit about 300 ps of tree above the bank's registers at
SS, too early for an enable launched at the median arrival, and the tree
builder would delay every other branch to match the extra depth.

Registers that load only on an event are clocked through a gate opened by
that event.

==========================================  ===============================================================
registers                                   gate opened by
==========================================  ===============================================================
queue, pending and victim payloads          their write enables
egress buffers and control registers        their write enables
bank initialisation counter                 reset or initialisation
bank macro address                          a macro access at the next edge
notice port line and identifier             an accepted notice
bank queue occupancy                        reset, or a push or pop of either queue of the bank
pending-snoop entry states and statuses     reset, an entry in use, an allocation, a park or a decide
victim entry states                         reset, an entry in use or a reservation
handshake held data                         the start of a handshake
handshake reset age                         reset, or an age not yet cleared
==========================================  ===============================================================

The flip-flops that still run free are the port valids and readies, the
stage and replay valids, credits, pointers and synchronisers.
This matters because the idle limit (idle power at most 15% of the
workload's standard-cell power) counts the clock tree's own power, and the
macro model charges 1.345 pJ at every clock edge whatever ``ce_in`` is.

A stage gate whose registers lie in more than one macro row, or in both
the channel and the north band, is copied once for each such region, so
that every gated subtree stays local.
The tree builder balances its subtrees with chains of large delay buffers
before the gates are split and moved, and those chains left some branches
up to 158 ps late in run ``third-pass``, where no gate could move up past
them.
They are taken out once the tree is built.
Each gate is then moved up the tree, or given further buffers, until the
mean arrival of its registers is within 12 ps of the median at the fast
and at the slow corner.
A chain of small buffers slows more at the slow corner than a branch of
large ones, so where the two corners disagree a branch takes the number of
buffers that leaves the smaller worst error of the two.
The buffers go behind the gate, where they switch only while it is open.
The gate's enable check loses their delay, and the timing repair after
the tree makes it up.
A late branch first loses a buffer behind its gate, and then moves up.
The free flip-flops are brought to the median of the gated ones before
this balance and again after it, since the balance moves the median.
Any tree buffer whose loads see more than 45 ps of slew at the slow corner
takes the next size, and one already at the largest size shares its loads
with a copy placed beside the farther half.
A largest buffer with a single far load gets a copy halfway along the
wire instead.

The free part of the tree, from the port to the gates and to the free
flip-flops, switches in idle.
The tree builder sizes it with the same large buffers as the gated
branches and delays the free flip-flops behind chains of them, so after
the tree is built every buffer of the free part is set to the smallest
size (down to BUFx2, never above its own) that keeps the slew at its loads
within 45 ps at every corner.
On the tree of run ``first-full-pass`` this took the idle power, estimated
with placement parasitics, from 4.61 to 3.82 mW.
The chains that bring a branch or the free flip-flops to the median
arrival, and the buffers that balance a gate, are BUFx2 for the same
reason.

The macros' clock pins hang on the register tree rather than on a tree of
their own, and are tapped at least 30 ps ahead of their bank's registers
at the fast corner after OCV (about 65 ps at the slow corner).
Each bank's macro gate is fed through a buffer placed at its tap, so that
the long wire to the macro column loads no trunk net.
That covers the macros' 50 ps hold time, which the typical-only view does
not scale, with few hold buffers, and gives the read path the lead.
Where a bank's tap has climbed to the clock port and still leads by less
than 30 ps, every other load of the port goes behind a chain of small
buffers, one at a time, until each such bank leads by 30 ps, and ``hclk``
follows the new median.
The write side has over 900 ps to spare.

``hclk`` is asynchronous to ``clk``.
The configuration crosses to ``clk`` and the ECC records to ``hclk`` through
four-phase handshakes on held data, and the status levels through two-flop
synchronisers.
Each crossing is bounded by a maximum delay of one ``clk`` period.
In scan shift one scan clock drives both ports in phase, so the ``hclk``
tree is delayed as a whole by a chain of small buffers at its root until
the mean arrival of its registers meets the median ``clk`` arrival at the
fast corner, and the chain is then shortened while that brings the
arrivals at both corners closer.
The crossings then meet as paths within one clock with little skew, and
the flow repairs their hold at that common edge in every stage.

Reset
-----

``rst_n`` is synchronous to ``clk`` and is registered once before it fans
out.
The extra cycle is hidden by the table initialisation that follows.
``hresetn`` is used as it arrives, since AHB-Lite releases it on an
``hclk`` edge and the first address phase may follow at once.
The minimum lengths (24 ``clk`` cycles, 8 ``hclk`` cycles) cover the
registered reset, the seven-stage pipeline and the completion of a
handshake that was in progress.
A complete four-phase handshake takes at most four synchroniser delays of
three cycles each, and the longer of them, in ``hclk``, is outside the
reset of ``clk``: the sender completes it regardless of its own reset.
The ``hclk`` reset state also reaches ``clk`` through a synchroniser.
While ``clk`` sees it, an armed injection and an unsent report of its
completion are dropped, because the sequence bit that the report carries
may match a new arming after the reset.
A report already started reaches ``hclk`` within the 8-cycle minimum and is
discarded there.

Scan
----

The design has full scan with eight chains, balanced by length and
stitched by placement.
The ``hclk`` flip-flops sit at the head of one chain, followed by a lockup
latch and ``clk`` flip-flops.
No chain, and no ``hclk`` run ahead of the lockup latch, ends on the first
stage of a synchroniser, so that such a stage never drives a scan output
or the lockup latch.
Clock-gate test enables are driven by ``scan_en``.
The flow leaves ``scan_en`` free of case analysis, so that placement
buffers its net (14,870 scan-enable pins); the scan-input paths are timed
for hold in either case.
Each scan output is gated with ``scan_en``, so it stays low in functional
mode, and every port has a buffer of its own.
Shift runs at 100 MHz with both clock ports driven in phase.

Floorplan
---------

The outline is a rectangle near 1.4:1 with the long side north-south,
because a bank column of three macros is 252 um tall.
With about 43,000 to 46,000 um\ :sup:`2` of cells and macros at 52%
utilisation, the core is near 245 x 345 um.
The final outline is set from the area measured at RTL freeze.

================  ===================================================================
region            content
================  ===================================================================
west edge         bank 0 column, three macros stacked, mirrored so their pins face east
channel 0         bank 0 logic (west half) and bank 1 logic (east half)
centre            bank 1 column (pins west) and bank 2 column (mirrored, pins east)
channel 1         bank 2 and bank 3 logic
east edge         bank 3 column (pins west)
north band        ingress, pending unit, egress, registers and crossings
================  ===================================================================

The widths follow from the columns: four macro columns of 33.25 um and two
channels of about 55 um make 243 um, and three macros plus a north band of
about 90 um make 342 um.
Each bank's capture and write-data registers are placed within a few um of
their macro's pins, since those 1,536 nets per bank are the densest in the
design.
Snoop and response pins are on the north edge with ``clk`` and ``rst_n``.
Update, notice and command pins are on the west edge of the north band,
and the AHB-Lite, ``hclk``, ``hresetn`` and scan pins are on its east edge.
Macros are placed by script on the routing grid with halos, and soft
blockages at the channel mouths keep the placer from crowding them.
The macros of a column stand about 1.1 um apart, because each macro's
lowest read-data pins lie at its lower edge on M4 and broke the M4 spacing
rule against the macro below when the two abutted.

Signals route on M1 to M7.
Power uses the M1 and M2 rails, which rise in stacked vias to vertical M9
straps, 1.6 um wide at a 10.8 um pitch per net.
Narrow horizontal M8 straps (0.12 um at 1.08 um per net) lie between the
rails, and between the macros' M4 supply pins over the macros, so that the
via stacks stay clear of them; pdngen drops a stack whose footprint
touches any M8 shape, which is why straps placed over the rails failed.
Each stack is at most two cuts wide, because a stack across the full
1.6 um of an M9 strap leaves M7 pads wider than the 0.64 um that the
design rules allow for a horizontal M7 shape.
The M9 phase keeps every channel edge and the seam between the centre
columns midway between two straps.
The grid is designed for a static drop of 2.5% per rail with each macro
taken as 3 mW, accessed every cycle, and the tile feeding it from bumps
every 50 um per rail.
The M8 straps over each macro column run to the column's edges, and
``VSS`` straps cross the halo from each column edge that faces a channel,
so every column joins the channel mesh beside it.
The drop measured at sign-off is given in :doc:`integration` (Power).

Late kit release
----------------

After the frozen build is signed off, a later release of the PDK bans the
SLVT clock-gate cells and every 0.33x-drive logic cell in all three Vt, and
raises the capacitance per unit length of M1 to M7 by 10% in extraction
and layer RC.
The new kit files are derived by script from the installed kit, and the
change is taken as an ECO on the signed-off database, keeping the outline,
pins, macros and grid.
Some banned functions have no other drive strength, so the ECO replaces
them with small equivalent networks that are proved by equivalence.
To leave room for it, the frozen build keeps about 25 ps of setup slack at
the slow corner and local density under about 70%.

Verification
------------

The protocol is model-checked in two Murphi models (:doc:`models`).
A Python model (``model/``) is the executable form of :doc:`interface`.
The self-checking SystemVerilog testbench drives the design only through
its ports, with an L2 model that answers every command with one notice,
and checks the outcomes that :doc:`interface` gives.

==============  ======================================================================
run             purpose
==============  ======================================================================
workload        one snoop per cycle and one update every second cycle against a full
                L2 model; throughput figures and the activity for power
latency         uncontended snoops; the latency figure
races           parked snoops, notice release, replays, commands held back
fullsets        fills into full sets, the victim table, synonyms
ecc             injected single and double errors, counters, log and scrub
resets          each reset alone and together, at minimum length, in mid-transfer; run
                twice, once from a random start state
phases          ``rst_n`` at minimum length in each of the 32 cycles after a snoop that
                finds an ECC error, with ``hclk`` at 5.012 ns and one of its edges just
                before or half a cycle before the ``clk`` edge that first samples
                ``rst_n`` low
ahb             AHB-Lite protocol and register behaviour
backpressure    ``command_ready`` and ``response_ready`` held low
inject_reset    a fault armed in bank 0, then ``hresetn`` and a bank 0 fill swept over
                65 ``clk`` edges across its release, and bank 1 armed in the first
                transfer after it; after an odd and an even number of armings, with
                and without a count report crossing
==============  ======================================================================
