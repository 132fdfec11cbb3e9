Interface
=========

The snoop filter sits between one core's L2 controller and its mesh stop.
It records every line that the L2 holds, indexed by physical address, and
answers each snoop from the mesh without disturbing the L2 unless the L2
holds the line in a state that the snoop must change.
This page gives everything that can be seen at the ports and registers.
The block diagram, pipeline, floorplan and clocking are in the
specification (:doc:`specification`).

Addresses and numbering
-----------------------

Every address port carries a line address, bits 51 to 6 of the 52-bit
physical address, as ``addr[45:0]``.
The fields used below are:

========================  =======================  ====================================
field                     line address bits        use
========================  =======================  ====================================
bank                      ``addr[1:0]``            one of four banks (PA[7:6])
filter set                ``addr[9:2]``            one of 256 sets in a bank (PA[15:8])
tag                       ``addr[45:10]``          36 bits stored in each entry
page offset line index    ``addr[5:0]``            low bits of the L2 set (PA[11:6])
========================  =======================  ====================================

The L2 is 512 KB, 8-way, with 64-byte lines and 1,024 sets.
Its set index is ``{vindex[3:0], addr[5:0]}``, where ``vindex`` holds the
virtual address bits 15 to 12 that lie above the page offset.
An L2 location is an L2 set and an L2 way.

Each filter set has twelve ways.
Each way holds one entry: tag, ``vindex``, L2 way, an exclusive bit and a
valid bit.
A valid entry is SHARED when the exclusive bit is 0 and EXCLUSIVE when it
is 1.
EXCLUSIVE means that the L2 may hold the line modified.

Ports
-----

Every port is synchronous to ``clk`` except the AHB-Lite port and
``hresetn``, which are synchronous to ``hclk``, and the scan ports.
All channels use valid/ready handshakes: a transfer takes place at a rising
edge of ``clk`` at which both valid and ready are high.
A sender keeps valid and the payload stable until the transfer takes place.
A ready may be high while valid is low.
No ready output depends combinationally on any input.

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

=============  =====  ======  ==================================================
port           dir    edge    description
=============  =====  ======  ==================================================
``clk``        in     north   filter clock, 800 MHz
``rst_n``      in     north   reset of the ``clk`` domain, active low, synchronous
``hclk``       in     east    AHB-Lite clock, 200 MHz, asynchronous to ``clk``
``hresetn``    in     east    AHB-Lite reset, active low, released on an ``hclk`` edge
``scan_en``    in     east    scan shift enable; 0 in functional mode
``scan_in``    in     east    [7:0] scan chain inputs
``scan_out``   out    east    [7:0] scan chain outputs
=============  =====  ======  ==================================================

In functional mode ``scan_en`` is held at 0 and ``scan_in`` is ignored.
``scan_out`` is driven low in the RTL.
When the chains are stitched in layout, each ``scan_out[k]`` is the last
flip-flop of chain ``k`` gated with ``scan_en``, so it stays low whenever
``scan_en`` is low.

Snoop and response (mesh)
~~~~~~~~~~~~~~~~~~~~~~~~~

=========================  =====  ====================================================
port                       dir    description
=========================  =====  ====================================================
``snoop_valid``            in     a snoop is offered
``snoop_ready``            out    the filter accepts it
``snoop_addr[45:0]``       in     line address
``snoop_invalidate``       in     1: invalidate, 0: downgrade to shared
``snoop_id[7:0]``          in     identifier, returned with the response
``response_valid``         out    a response is offered
``response_ready``         in     the mesh accepts it
``response_id[7:0]``       out    the snoop's identifier
``response_status[1:0]``   out    outcome, below
=========================  =====  ====================================================

======  ==================  ============================================================
code    status              meaning
======  ==================  ============================================================
0       ``MISS``            the L2 does not hold the line
1       ``HIT_SHARED``      the L2 held the line SHARED; after an invalidate it no longer does
2       ``HIT_EXCLUSIVE``   the L2 held the line EXCLUSIVE and has carried out the command
3       ``ERROR``           the set holds an uncorrectable entry, so the outcome is not known
======  ==================  ============================================================

Every accepted snoop gets exactly one response.
Responses to different snoops may come in any order, including two snoops
of one line.
``snoop_id`` is returned unchanged and not otherwise used, so two
outstanding snoops may share one.

Update (L2 fill and eviction)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========================  =====  ====================================================
port                       dir    description
=========================  =====  ====================================================
``update_valid``           in     an update is offered
``update_ready``           out    the filter accepts it
``update_evict``           in     1: the L2 dropped the line on its own; 0: a fill
``update_addr[45:0]``      in     line address
``update_vindex[3:0]``     in     virtual index bits of the L2 location
``update_way[2:0]``        in     L2 way
``update_exclusive``       in     fill: 1 for EXCLUSIVE, 0 for SHARED; ignored on evict
=========================  =====  ====================================================

Command (to the L2) and notice (from the L2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========================  =====  ====================================================
port                       dir    description
=========================  =====  ====================================================
``command_valid``          out    a command is offered
``command_ready``          in     the L2 accepts it
``command_op[1:0]``        out    0 ``INVALIDATE``, 1 ``DOWNGRADE``, 2 ``BACK_INVALIDATE``
``command_set[9:0]``       out    L2 set, ``{vindex, addr[5:0]}``
``command_way[2:0]``       out    L2 way
``command_addr[45:0]``     out    line address
``command_id[4:0]``        out    identifier of the record that waits for the notice
``notice_valid``           in     a notice is offered
``notice_ready``           out    the filter accepts it
``notice_addr[45:0]``      in     line address of the command carried out
``notice_id[4:0]``         in     the command's ``command_id``
=========================  =====  ====================================================

``command_op`` value 3 is never sent.
``INVALIDATE`` asks the L2 to drop the line, ``DOWNGRADE`` to make it
SHARED (writing back modified data as it must), and ``BACK_INVALIDATE`` to
drop a line that the filter can no longer record at that location.

At most 32 commands are outstanding at a time, one for each record that can
wait for a notice: ``command_id`` 0 to 15 name entries of the pending-snoop
queue and 16 to 31 name entries of the victim table.
An identifier is not reused before its notice has been accepted.

AHB-Lite slave
~~~~~~~~~~~~~~

==================  =====  ===========================================================
port                dir    description
==================  =====  ===========================================================
``hsel``            in     slave select
``haddr[11:0]``     in     byte address
``htrans[1:0]``     in     IDLE, BUSY, NONSEQ, SEQ
``hwrite``          in     1: write
``hsize[2:0]``      in     transfer size
``hburst[2:0]``     in     ignored; bursts are served as single transfers
``hprot[3:0]``      in     ignored
``hwdata[31:0]``    in     write data
``hready``          in     the previous transfer on the bus has ended
``hreadyout``       out    always 1: every transfer has zero wait states
``hresp``           out    always 0 (OKAY)
``hrdata[31:0]``    out    read data
==================  =====  ===========================================================

A transfer is taken when ``hsel``, ``htrans[1]`` and ``hready`` are high
at an ``hclk`` edge.
Its data phase is the following cycle.
Only word transfers (``hsize`` = 2) to word-aligned addresses write a
register; a write of another size is completed with OKAY and changes
nothing.
A read of any size returns the whole word.
``hrdata`` is 0 in every cycle that is not the data phase of a read.

Contract with the L2
--------------------

The filter relies on the following behaviour of the L2 controller.

1. The L2 writes a line's tag before it completes the fill handshake for
   that line, and it neither uses the line nor acknowledges its grant to the
   mesh before the fill handshake has completed.
   So a snoop that the mesh sends after the grant always finds the fill
   already accepted.
2. The L2 carries out a command only when the named L2 set and way still
   hold the named line.
   Otherwise it leaves its contents as they are.
3. The L2 answers every command with exactly one notice, carrying the
   command's address and identifier, after the command has taken effect or
   has been found to have nothing to do.
4. The L2 sends the notice of a command before any update that it makes to
   the same line after carrying the command out.
5. The L2 accepts commands and sends notices without waiting on the update
   channel.
6. The L2 reports each line that it drops on its own with an evict update
   that names the L2 set and way that held the line.
   It sends no evict for a line dropped by a command.
7. At ``rst_n`` the L2 drops every line, and each command that it holds
   counts as carried out then, so its notice, if it sends one, comes before
   any update of that line after the reset (item 4).

The filter in turn accepts a notice in every cycle outside reset and
initialisation, without waiting on any other channel.
So no wait inside the filter can block the notice that ends it.

Contract with the mesh
----------------------

The mesh sends no snoop for a line to this core before the core has
acknowledged the grant of that line, except for snoops that the mesh
resolves itself.
A snoop for a line that is being filled may therefore be answered either
way.
The mesh keeps ``response_ready`` high in the long run; holding it low
stalls the filter (see `Backpressure`_) but does not break it.

Operation
---------

The filter handles each accepted operation in the bank given by its
address.
Within one bank, operations on one filter set take effect in the order in
which they were accepted.
A snoop and an update accepted at the same edge are ordered snoop first.
Operations on different sets, and in different banks, take effect in an
order that is not defined.

Snoop
~~~~~

A snoop first checks whether a command for its line is outstanding.
If one is, the snoop waits (it is *parked*) until a notice for that line
arrives, and then looks the line up again.
Otherwise it looks up the set and acts on the entry whose tag matches:

=======================  ============  =============================  ==================  ==========================
snoop                    entry         entry becomes                  command             response
=======================  ============  =============================  ==================  ==========================
either                   none          unchanged                      none                ``MISS`` at once
downgrade                SHARED        unchanged                      none                ``HIT_SHARED`` at once
downgrade                EXCLUSIVE     SHARED                         ``DOWNGRADE``       ``HIT_EXCLUSIVE`` on notice
invalidate               SHARED        invalid                        ``INVALIDATE``      ``HIT_SHARED`` on notice
invalidate               EXCLUSIVE     invalid                        ``INVALIDATE``      ``HIT_EXCLUSIVE`` on notice
=======================  ============  =============================  ==================  ==========================

A snoop whose response waits for a notice is the *owner* of its command.
So the mesh never learns of an invalidation or downgrade before the L2 has
carried it out.

When the set holds an uncorrectable entry (see `Error correction`_), the
response is ``ERROR`` in place of any other status, because that entry may
hide another L2 location of the same line.
A snoop that then finds no usable entry is answered ``ERROR`` at once.
A snoop that hits a usable entry acts on it as the table says, sending its
command and waiting for the notice, and is answered ``ERROR`` on the
notice; a downgrade that finds the entry SHARED is answered ``ERROR`` at
once.

A command for a line is outstanding from the cycle in which the command is
decided until its notice is accepted.
A snoop that finds one waits as a *waiter*.
When a notice for its line is accepted, every waiter of that line is
released and looks up again, ahead of new operations in its bank.
Released waiters of one line are looked up in an order that is not
defined, and each acts on what the earlier ones have left.
An operation accepted at the edge that accepts the notice may look up
before or after the released waiters.
For example, two invalidating snoops parked behind a ``DOWNGRADE`` of line
A are released together; the first to look up finds A SHARED, sends
``INVALIDATE`` and becomes its owner, and the second parks again behind
that command.

Fill
~~~~

A fill names a line, an L2 location and a state.
The filter looks up the line in its set:

===============================================  =============================================================
found                                            action
===============================================  =============================================================
entry at the same L2 set and way                 the state is set to the fill's (an upgrade or downgrade in place)
entry at another L2 set or way                   ``BACK_INVALIDATE`` of the old location; the entry is rewritten
                                                 with the new location and state
no entry, a free way                             the lowest-numbered free way takes the entry
no entry, no free way                            the victim way takes the entry and its line gets ``BACK_INVALIDATE``
===============================================  =============================================================

A second location for one line (a synonym, or a move between ways of one
L2 set) thus always back-invalidates the old one, so a set never holds two
entries for one line.
The victim is the way named by the set's replacement pointer, or the next
way after it that is not uncorrectable.
The pointer then moves to the way after the victim, wrapping from way 11
to way 0.
It moves only when a victim is taken, and a pointer that reads as 12 to
15 is taken as 0.
A back-invalidated line is held in the victim table until its notice
arrives, and snoops for it wait meanwhile.
A fill never waits for a notice.
A fill into a set whose twelve ways are all uncorrectable is dropped; every
snoop to that set is answered ``ERROR``.

Reads and writes of a set
~~~~~~~~~~~~~~~~~~~~~~~~~

Every snoop, replay and update that looks up its set reads it once.
A snoop that parks does not read the set until it replays, and a notice
never touches the table.
A fill writes its set, unless all twelve ways are uncorrectable, as do an
evict that matches and a snoop that changes an entry.
Other lookups write the set only to scrub it.

Eviction
~~~~~~~~

An evict update invalidates the entry of its line only when the entry's
L2 set and way equal the evict's.
Otherwise it changes nothing, since the entry then records a newer copy of
the line (for example after a synonym fill).

Notice
~~~~~~

A notice ends the record named by ``notice_id``: an owner sends its
response and its pending-snoop queue entry is freed, and a victim-table
entry is freed.
It also releases every waiter whose line equals ``notice_addr``, including
a snoop that is parked in the same cycle.
A notice whose identifier names no live record of that line ends no record
but still releases the waiters.

Stale entries
~~~~~~~~~~~~~

The contract allows the filter to record a line that the L2 no longer
holds, for example when a fill at the same location overtakes the
back-invalidate of that line.
Such an entry is harmless: a snoop that hits it sends a command, the L2
finds nothing to do and sends the notice, and the snoop is answered as a
hit.
Outside sets that hold an uncorrectable entry, the filter never fails to
record a line that the L2 holds.
An uncorrectable entry may hide a line that the L2 still holds at that
location, and a fill of the same line at another location then takes
another way without a back-invalidate, so the L2 holds the line twice and
the filter records one of them.
That is why every snoop to such a set is answered ``ERROR``.

Same line, same resource
~~~~~~~~~~~~~~~~~~~~~~~~

================================================  ==========================================================
requests that meet                                outcome
================================================  ==========================================================
snoop and fill of one line, same edge             snoop first: it is answered from the table before the fill
snoop and fill of one set, fill accepted first    the fill takes effect first
snoop and evict of one line                       in acceptance order; either outcome is allowed by the mesh
fill over a line with a command outstanding       the fill takes effect; snoops still wait for the notice
evict over a line in the victim table             no entry is found, nothing changes
a notice and a snoop parking on its line          the snoop is released at once, even in the same cycle
two records of one line (owner and victim)        each ends on its own notice; waiters park until both end
released waiter against a new snoop of the line   the waiter looks up first, unless the snoop was accepted at the
                                                  edge that accepted the notice: then either may look up first
pending-snoop queue or victim table full          ``snoop_ready`` or ``update_ready`` falls; see below
``response_ready`` or ``command_ready`` low       the filter stalls; notices are still accepted
================================================  ==========================================================

Flow control
------------

``snoop_ready`` is high only while the pending-snoop queue (16 entries)
has a free entry and every bank's snoop queue (eight entries) has room.
``update_ready`` is high only while the victim table (16 entries) has a
free entry for the next fill and every bank's update queue (four entries)
has room.
Each snoop and each fill takes its entry at acceptance.
So a snoop that must park, or a fill that must evict, never finds its table
full.
A snoop's entry is freed when its response enters the output register, so
up to 17 snoops can be accepted and unanswered.
``notice_ready`` is high in every cycle after initialisation.

The victim table size follows from the L2's command-to-notice time.
Each fill holds an entry from its acceptance to its decision, about eight
cycles, so at 0.5 fills per cycle four entries are held by fills in flight.
At eight filter ways half of these fills would find their set full, so
back-invalidates would arrive at 0.25 per cycle, and the other twelve
entries would keep ``update_ready`` high while the notice returns within
48 cycles.
At twelve ways about one fill in ten finds its set full, so
back-invalidates arrive at about 0.05 per cycle, and the same twelve
entries cover a notice delay of about 240 cycles.

Backpressure
~~~~~~~~~~~~

While ``response_ready`` or ``command_ready`` is held low, the filter keeps
accepting operations until its output buffers are full, then stops issuing
the operations that could need them, and finally lowers ``snoop_ready`` and
``update_ready`` when its queues fill.
Notices are accepted throughout.
Nothing is lost or duplicated, and operations resume in order when the
ready returns.

Throughput and latency
----------------------

The filter sustains one snoop per cycle together with one update every
second cycle, with addresses spread evenly over the banks, about one snoop
in ten hitting, and the L2 answering commands within 10 to 20 cycles.
An uncontended snoop (empty pipeline, ready outputs) presents its first
output, a response or a command, 5 cycles after the edge at which it was
accepted, so it can be taken at the sixth edge: a latency of 6 cycles
against the mesh's limit of 7.
Beyond the uncontended latency no bound is given.

Error correction
----------------

Each entry is stored as a 52-bit extended Hamming codeword, and each set's
replacement pointer as an 8-bit one.
Both are corrected on every read of the set.
A correctable error is corrected before the tag compare and counted.
An uncorrectable entry is counted, never matches a snoop, never receives a
fill and is never chosen as a victim.
It is written back unchanged whenever its set is written, so it stays
uncorrectable until the next ``rst_n``.
An uncorrectable pointer is counted and taken as 0 until its set is next
written.
``SCRUB`` does not write it back.
Every write encodes the corrected contents afresh, so a write clears every
correctable error in the set.
With ``CTRL.SCRUB`` set, an operation that would not write its set writes
it back when it found a correctable error.

Codeword
~~~~~~~~

The entry's 45 data bits are:

=============  =====================================
bits           field
=============  =====================================
``[35:0]``     tag, ``addr[45:10]``
``[39:36]``    ``vindex``
``[42:40]``    L2 way
``[43]``       exclusive
``[44]``       valid
=============  =====================================

Codeword bit 0 is the overall parity of bits 1 to 51.
Bits 1, 2, 4, 8, 16 and 32 are the Hamming check bits, and data bits 0 to
44 fill positions 3, 5, 6, 7, 9 and upwards in order, skipping the powers
of two.
Check bit 2\ :sup:`j` is the even parity of every position from 1 to 51 whose
index has bit j set.
The pointer's 4 data bits fill positions 3, 5, 6 and 7 of an 8-bit codeword
built the same way.
The all-zero codeword is an invalid entry, and a pointer of 0.
An invalidated entry is written as the all-zero codeword.

The syndrome is ``{p, s[5:0]}``, where ``s`` is the XOR of the indices of
all set bits in positions 1 to 51 (1 to 7 for the pointer) and ``p`` is the
parity of the whole codeword.
``p`` = 1 marks a single error at position ``s``, which is corrected when
``s`` lies inside the codeword; ``s`` = 0 with ``p`` = 0 is clean, and
every other syndrome is uncorrectable.

Row layout
~~~~~~~~~~

A set occupies one 256-bit row in each of its bank's three macros.
Way ``w`` lies in macro ``w / 4``, field ``w % 4``, bits ``64 (w % 4)`` to
``64 (w % 4) + 63`` of the row.
Field bits 0 to 51 hold the entry's codeword.
In way 0's field, bits 52 to 59 hold the pointer's codeword.
All other field bits are written as 0 and never read.

Error injection
~~~~~~~~~~~~~~~

The ``INJECT`` register arms a one-time fault.
The next row write in bank ``BANK`` that starts after the arming reaches
the ``clk`` domain inverts bit ``BIT0`` of way ``WAY``'s 64-bit field, and
bit ``BIT1`` too when ``DOUBLE`` is set and ``BIT1`` differs from ``BIT0``.
Bits 52 to 59 of way 0 reach the pointer; other bits above 51 change
nothing that is read.
The write may be made by any operation, including a scrub, but never by
the initialisation that follows ``rst_n``.

Error log
~~~~~~~~~

Every codeword found in error is counted in ``ECC_CORRECTED`` or
``ECC_UNCORRECTABLE``, on every read, so an uncorrectable entry is counted
again each time its set is read.
For each row read with at least one error, a record is made of the bank,
set, and the lowest-numbered way in error (12 for the pointer), with its
syndrome and whether it was uncorrectable.
Records cross to ``hclk`` one at a time, each carrying the counts gathered
since the previous one.
One record can wait while another crosses.
A row in error whose record cannot be held, because a record is already
waiting or another bank made one in the same cycle, is counted in
``ECC_DROPPED`` instead of being logged.
When banks make records in the same cycle, the lowest-numbered bank's
record is kept.
``ECC_LOG`` shows the most recent record received.
Counts reach the registers within 64 ``hclk`` cycles of the read that
found them.

Registers
---------

All registers are 32 bits wide and reset by ``hresetn``.
Addresses not listed read as 0 and ignore writes.
Bits not listed read as 0 and ignore writes.

======  =====================  ======  ============================================================
offset  name                   access  fields
======  =====================  ======  ============================================================
0x000   ``ID``                 RO      0x5346_0100
0x004   ``CTRL``               RW      [0] ``SCRUB``: write back corrected rows
0x008   ``STATUS``             RO      [0] ``READY``: the ``clk`` domain is out of reset and
                                       initialised; [1] ``INJECT_PENDING``
0x00C   ``INJECT``             RW      [0] ``ARM``, [2:1] ``BANK``, [6:3] ``WAY``, [12:7]
                                       ``BIT0``, [18:13] ``BIT1``, [19] ``DOUBLE``
0x010   ``ECC_CORRECTED``      RC      corrected codewords, saturating at 0xFFFF_FFFF
0x014   ``ECC_UNCORRECTABLE``  RC      uncorrectable codewords, saturating
0x018   ``ECC_DROPPED``        RC      rows in error that were not logged, saturating
0x01C   ``ECC_LOG``            RC      [0] ``VALID``, [1] ``UNCORRECTABLE``, [3:2] ``BANK``,
                                       [11:4] ``SET``, [15:12] ``WAY``, [22:16] ``SYNDROME``
======  =====================  ======  ============================================================

RC registers are cleared by a word write of any value.
A count that arrives at the ``hclk`` edge that ends the clearing write's
data phase is added after the clear.

``INJECT.ARM`` reads as 1 from a write that sets it until the fault has been
written into a row, when it clears itself and ``STATUS.INJECT_PENDING``
falls.
``ARM`` clears within 64 ``hclk`` cycles of that row write.
A write to ``INJECT`` while ``ARM`` reads 1 is ignored.
``WAY`` values 12 to 15 arm nothing: ``ARM`` clears when the next row write
in the bank is made, and no bit changes.

Configuration written over AHB reaches the ``clk`` domain within 16
``hclk`` cycles.
Until it has arrived the ``clk`` domain keeps its previous settings.

Reset
-----

Both resets are active low.
Each must be held for at least its minimum length, and together they
reset the whole block.

==============  =====================  ==================================================================
reset           minimum length         clears
==============  =====================  ==================================================================
``rst_n``       24 ``clk`` cycles      the filter table, pipelines, queues, pending-snoop queue, victim
                                       table and output buffers; the ``clk`` side of both crossings
``hresetn``     8 ``hclk`` cycles      every register; the ``hclk`` side of both crossings
==============  =====================  ==================================================================

``rst_n`` is sampled at ``clk`` edges and registered once before it acts.
From the first edge at which it is sampled low, ``snoop_ready``,
``update_ready``, ``notice_ready``, ``response_valid`` and ``command_valid``
are low at every following edge until the initialisation has ended.
A transfer that takes place at that first edge is lost like any other
operation accepted before the reset.
After it rises the filter writes every set of every bank as empty, which
takes 256 cycles with the banks in parallel, and then raises the readies.
The readies rise within 270 ``clk`` cycles of the first edge at which
``rst_n`` is sampled high, and the first snoop or update offered then is
accepted at once.
The three readies rise at the same edge.
Operations accepted before the reset are lost without response, and
notices for commands sent before it are accepted and ignored.
``STATUS.READY`` reads 0 from ``rst_n`` until the initialisation has ended,
and is synchronised to ``hclk``.

``hresetn`` is used as it arrives, so the slave takes a transfer whose
address phase falls at the first ``hclk`` edge after ``hresetn`` rises.
While ``hresetn`` is low the slave answers with ``hreadyout`` = 1 and OKAY
and ignores transfers.

Either reset alone leaves the other domain running.
The four-phase handshakes between the domains are completed by their
senders even in reset, and a sender clears its request and data only after
the acknowledge has risen and fallen, so no transfer is received with
wrong contents.
After either reset ends, the ``hclk`` side sends the whole configuration to
``clk`` again, so the ``clk`` domain always runs what the registers show.
After ``hresetn`` alone that is ``SCRUB`` off and no injection armed.
An injection armed before ``hresetn`` may still be written by a row write
up to 5 ``clk`` cycles after the first ``hclk`` edge at which ``hresetn``
is sampled low, and by none later.
Such a write never clears an ``ARM`` set after the reset.
After ``rst_n`` alone the configuration arrives during the initialisation.
ECC rows in error that have not started to cross when ``rst_n`` falls are
discarded, since the reset rewrites the whole table; a record that reaches
the ``hclk`` side while ``hresetn`` is low is discarded, since the counters
it would add to are being cleared.
Neither is ever logged with wrong contents.

Scan
----

Scan shift uses eight chains at 100 MHz, with ``scan_en`` high and both
clock ports driven in phase.
Every flip-flop of the design is on a chain, and no chain ends on the first
stage of a synchroniser.
The chains begin at ``scan_in[k]`` and end at ``scan_out[k]``.
Clock gates are held open while ``scan_en`` is high.
