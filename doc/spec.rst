================================
Mesite-TLM design specification
================================

Mesite-TLM is the statistics and link-health telemetry engine of one 64-link
quadrant of the fabric switch. It counts bytes and packets for each egress
link and class, builds occupancy histograms for each link, accumulates six
kinds of link-status pulses for each link, and exports a time-stamped copy
of all byte and packet counters on every epoch tick while counting goes on.
The block is flat, runs at 1.125 GHz (888.9 ps) on ASAP7, and holds 20 SRAM
macros. The trial synthesis counts 51,121 standard cells at
``PENDING_ENTRIES`` = 3 (runs/trial_synthesis.rst).

Formats, registers and the behaviour at the ports are given in the
interface specification. This document describes how the block produces
that behaviour and derives its sizes, bounds and margins.

Design
======

Data flow
---------

Four event lanes enter at the west edge. Each lane registers its event with
the current epoch bit, and the crossbar steers it by ``link[1:0]`` into one
of 16 two-entry queues, one for each lane and bank. Each of the four counter
banks arbitrates among its four queue heads, management and its snapshot
sweeper, and applies one operation per cycle to its byte and packet macros.
On a cut, each bank also copies its 128 entries into its own snapshot store,
from which the export formatter builds the export packet.

Four sample lanes feed four histogram units directly, since sample lane
``i`` carries only links ``16i`` to ``16i+15``. The 384 link-status pulses
from the north edge go into pre-counters in four link-status groups, which
flush them round-robin into their macros. Management parses the ingress
packets, routes counter, histogram and link-status operations to their
units, keeps the registers, and queues the responses. The egress merges
responses and export packets. The timestamp unit captures the time of day
in ``ts_clk`` and hands each tick to ``core_clk``.

.. list-table::
   :header-rows: 1
   :widths: 20 12 30 38

   * - Unit
     - Instances
     - Macros
     - Job
   * - Event lane
     - 4
     -
     - Register the event with its epoch bit
   * - Sample lane
     - 4
     -
     - Register the sample
   * - Crossbar
     - 1
     -
     - 16 queues of two entries, one for each lane and bank
   * - Counter bank
     - 4
     - 2 x ``fakeregfile_128x64``
     - Arbitration, read-modify-write with the pending-update cache,
       copy-on-write and sweep into the snapshot
   * - Snapshot store
     - 4
     - 1 x ``fakeram_256x64``
     - Epoch copy of one bank, bytes in word ``{0, entry}`` and packets in
       ``{1, entry}``
   * - Histogram
     - 4
     - 1 x ``fakeregfile_128x64``
     - Binning and read-modify-write of one sample lane's 16 links
   * - Link-status group
     - 4
     - 1 x ``fakeregfile_64x64``
     - 96 pre-counters of 16 links and their flush
   * - Export formatter
     - 1
     -
     - Cut decision, store reads, export packet, and the egress merge with
       the output flops (``tlm_egress``)
   * - Management
     - 1
     -
     - Parser, registers, operation routing, two-entry response queue
   * - Status register
     - 1
     -
     - Sticky bits and enables, on an ungated clock
   * - Timestamp
     - 1
     -
     - ToD capture in ``ts_clk`` and the crossing to ``core_clk``

Macros, clock gates and synchronizers sit behind wrappers
(``tlm_rf128x64_ram``, ``tlm_rf64x64_ram``, ``tlm_sp256x64_ram``,
``tlm_clock_gate``, ``tlm_sync``, ``tlm_reset_sync``). The macro models read
synchronously, return data in the cycle after the read edge, and return the
old data when a read and a write of one address share an edge. Their
contents are unknown after power-up, so no unit relies on them before it has
written them.

Cycle numbering
---------------

Cycles count from the cycle in which an item is valid at its port, which is
cycle 0. "Granted in cycle G" means the arbiter picks the operation in cycle
G and the macro read address is taken at the edge that ends G.

Event path and counter banks
============================

Lane and crossbar
-----------------

An event is registered at the end of cycle 0 together with the epoch bit
that holds in that cycle. In cycle 1 the crossbar writes it into queue
(lane, ``link[1:0]``) with its entry ``{link[5:2], class}``. It is a queue
head from cycle 2 on. An event that finds its queue full is dropped. The
crossbar's overflow pulse sets the queue_overflow status bit at the end of
that cycle, and the bank's QUEUE_OVERFLOW_COUNT counts it one cycle later. A
full queue still takes an event in a cycle in which its head is granted.

Bank pipeline
-------------

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Cycle
     - Stage
     - Work
   * - 0
     - lane
     - Event and epoch bit registered
   * - 1
     - crossbar
     - Written into queue (lane, bank)
   * - 2+w
     - grant
     - Arbiter picks one operation, and the read address goes to both
       macros. An operation that may copy takes a copy slot. A clear-all
       clears the valid bits and cancels the operations in flight.
   * - 3+w
     - read
     - Macro data returns. The entry's valid bit and copied bit are looked
       up, and the entry is compared with the add stage, the write stage
       and the history. The forwarded value, or the macro data masked by
       the valid bit, is registered next to the macros.
   * - 4+w
     - add
     - The old value (the previous result if the add stage matched, else
       the registered value) gets ``byte_increment`` and 1 added. A copy
       writes its byte word to the store.
   * - 5+w
     - write
     - The result register writes both macros and sets the valid bit, or a
       read-clear clears it. A management response leaves from the result
       register.

Here ``w`` is the wait at the queue head. Management operations and sweeps
use the same stages from their grant G. ``op_ready`` is high in G and
``rsp_valid`` in G+3, with the value before the operation. A read-clear
clears the valid bit and writes nothing to the macros.

An event adds ``byte_increment`` (its byte count) to the byte counter and 1
to the packet counter. ``byte_increment`` is the one signal through which
the byte count enters the adder. The drop flag travels with the event to the
add stage, where it increments DROPPED_CELLS. The packet macro stores the
48-bit counter with zeros above it.

Pending-update cache
--------------------

A read taken at the edge that ends cycle G misses the writes of the three
operations granted in G-1, G-2 and G-3, whose writes land at the ends of
G+2, G+1 and G. It also misses the valid bits that those writes set. In the
read stage (G+1) these three operations sit in the add stage, in the write
stage and in the first history register, and the bank compares the entry
with all three:

* A match in the add stage (G-1) sets a flag, and in the add stage of G the
  adder takes the previous result straight from the result register. This
  loop (result register, select, 64-bit add, result register) is the one
  path that must close in one cycle.
* A match in the write stage (G-2) takes the result register, and a match
  in the history (G-3) takes that history register. The value is
  registered at the end of the read stage together with the masked macro
  data.

``PENDING_ENTRIES`` counts the results the compare sees: the add stage,
the write stage and ``PENDING_ENTRIES`` - 2 history registers, which shift
once a cycle and carry a live bit. Only operations that change a counter
(events and read-clears) set the live bits and the match flags. Reads and
sweeps change nothing. A match on a read-clear gives zero. The newest match
wins.

Three is therefore the minimum and is exact. A fourth entry would hold the
result of G-4, which the macro already returns, so larger sizes cost area
(121 flops an entry in each bank) and buy nothing. The trial synthesis
(runs/trial_synthesis.rst) gives 51,121 cells at 3 entries, 52,660 at 4,
53,330 at 5 and 54,950 at 6, and the top sets ``PENDING_ENTRIES`` = 3.

Each entry has a valid bit in flops, cleared by reset. Macro data of an
entry whose valid bit is clear is taken as zero, so counting starts in the
first cycle after reset without a sweep of the macros.

Arbitration
-----------

Each bank grants one operation a cycle, in this order:

#. Old-epoch queue heads, round-robin over the lanes. While one is left,
   nothing else is granted.
#. A forced grant. A two-bit counter (``busy_run``) counts event and
   management grants in consecutive cycles and stops at 3. Any cycle
   without such a grant clears it. When it stands at 3 and an overdue
   sweep or a management operation is eligible, the grant goes to the
   overdue sweeper if it can issue, or else to management.
#. Events, round-robin over the four lanes.
#. A management operation.
#. A sweep.

An operation that needs a copy slot is not eligible while the slots it may
use are taken (see `Copy slots`_). A read-clear is held after the cut (see
`Copy rules`_), and a clear-all while a copy is pending. The round-robin
pointer moves past the winning lane only, and a forced grant leaves it
alone.

Management is not one of the round-robin requesters. If it were, an overdue
sweep and a management read could take the two grants ahead of a pair of
events, and the second event would wait three cycles.

Management grants count in the run because the sweeper ranks last. With
two events in every three cycles, management would otherwise take every
free cycle it asks for and leave the overdue sweeper one cycle in six.
Management sends one request at a time and launches the next only after
the response, so as built its grants in one bank are at least 6 cycles
apart (G+3 response, G+4 push, G+5 next header, G+6 next operation at the
bank).

Under the traffic rule a run of three is rare. It needs three events
within four cycles, or events that the slot check held back and that are
then granted together, or a management grant next to a pair of events.
When the sweeper is overdue, the forced grant after such a run takes one
cycle from the events. We have no short argument that the waits of
`Traffic rule`_ survive every such case. They rest on a bounded check
instead (``make bank_wait_check``). It feeds one bank through the event
lanes and the crossbar, with every input free under the traffic rule,
management at its fastest, ticks whenever the bank can take one and the
sweeper overdue four cycles after the cut. Over 36 cycles from reset it
finds no queue head that waits more than two cycles and no management read
that waits more than two. The same check finds a head that waits three
cycles when read-clears get the sweeper's slot credit (see `Copy
slots`_), which is why they keep the plain count. The testbench asserts
both bounds in every run while its traffic keeps the rule. Outside the rule
management waits for at most three event grants at a time, and the overdue
sweeper can delay it only until the copy is done.

Traffic rule
------------

No event is lost, and every event is in its counter by the end of cycle 7,
while no bank receives more than two events in any four consecutive cycles.
The derivation:

* An event reaches a queue head in cycle 2 and is written at the end of
  cycle 5+w, so w must be at most 2.
* Under the rule management takes only cycles in which no event is
  eligible. An event waits for other events, for the slot check, and for a
  forced sweep when the sweeper is overdue. Because at most two events
  arrive in any four cycles, at most one other event is ahead of it.
* Sweeps and management copies take a slot only while three are free, so
  two slots are kept for events. The writer stores a copy's byte word at
  its add stage and its packet word in the next cycle without a byte word.
  The slot check for events is conservative (see `Copy slots`_).
* That these delays together stay within w of 2 is shown by the bounded
  check of `Arbitration`_ and asserted by the testbench, not derived.
* A lane sends at most one event every two cycles, and each is granted
  within two cycles of reaching the head, so a two-entry queue never fills.

The 8-cycle limit of the block implementation specification, section Known
risks, is met, since under the rule the counter is written by the end of
cycle 7, and by the end of cycle 6 without a slot stall. Any later snapshot
includes the event because old-epoch operations are granted before the
sweep or copy of their entry (see `Snapshot`_).

Outside the rule a queue can fill, and events are then dropped and counted.
A bank that gets an event in every cycle is such a case.

Clear-all
---------

CLEAR_ALL reaches each bank as an operation, which takes no copy slot,
reads no macro and writes nothing. At the end of its grant cycle G the bank
clears every valid bit and every history live bit, and it cancels every
operation granted before it that is still in flight by clearing its update
flags:

* the write of G-3, on the same edge, still reaches the macros, but its
  valid bit stays clear
* the result of G-2, in the add stage during G, is neither written nor
  entered into the history
* G-1, in the read stage during G, loses its update flag, so its result is
  neither forwarded nor written

This matters because a result that was forwarded after the clear would
reach the next update of the entry, and a forwarded value overrides the
masked macro data. DROPPED_CELLS still counts a cancelled dropped cell,
because it counts at the add stage. The clear-all responds with zeros.

Reads and read-clears granted before the clear-all keep their values from
before it. A read granted in G-1 has made its compare and registered its
value by the end of G, before the invalidation takes effect, so it needs no
further rule. The bank refuses a clear-all in the cycle in which it sees the
cut and while a copy is pending.

Snapshot
========

Cut
---

A tick reaches the export formatter from the timestamp unit. The formatter
takes it when snapshot_enable is 1, no bank has a copy pending and no export
is under way. The cycle in which it takes the tick is the cut cycle C. The
epoch bit flips and EPOCH_COUNT increments at the end of C, so events
registered at the end of C or earlier carry the old epoch and later events
carry the new one. The banks see the cut one cycle later, in C+1, raise
``copy_busy`` then, and clear their copied maps and sweep pointers at the
end of C+1. A management operation granted up to C+1 takes no copy slot,
because no copy is open yet, and counts into the snapshot as an old-epoch
operation. A tick that is not taken while snapshots are enabled is an
overrun.

Copy rules
----------

Each bank copies its 128 entries into its snapshot store so that the store
holds every entry's value with exactly the old-epoch events applied.

* Old-epoch heads win arbitration. Every old-epoch event of a bank is
  granted before any new-epoch operation of that bank, because old-epoch
  events reach the heads first.
* The copied map (one bit per entry) is read and set in the read stage,
  for events, read-clears and sweeps alike. Operations pass the read stage
  one a cycle in grant order, so this is the same as a check at grant. A
  second operation on the same entry one cycle later already sees the bit
  set. An operation that may copy takes a slot at grant and returns it in
  the read stage if its entry was already copied.
* A new-epoch event on an entry not yet copied hands the value before its
  update to the snapshot writer.
* A read-clear on an entry not yet copied hands the value before the clear
  to the snapshot writer.
* A read-clear is not granted from C+2 until the sweeper's start condition
  holds and at least three slots are free. Old-epoch events can still be in
  a lane or crossbar register until then, and a read-clear granted ahead of
  them would leave them out of the snapshot. As built, the three-slot check
  applies to every read-clear while the copy is open, even when its entry
  is already copied.
* A clear-all is not granted in C+1 nor until the bank's copy is complete.
  The check is made at the bank's grant, because a clear-all that
  management issued just before the cut can reach the grant just after
  it.
* Old-epoch events and plain reads never copy. A read returns the counter
  with every operation granted before it.

Sweeper
-------

The sweeper walks the entries upward and issues a read operation, with the
same forwarding as any other, for each entry not yet copied. After each
sweep it moves straight to the next entry above it that is neither copied
nor being copied in the read stage. If its entry is copied by another
operation while it waits, it moves on in the next cycle, whatever else the
bank grants. Stepping one entry a cycle instead, a bank whose events copy
the top entries while forced sweeps take the bottom ones would end its copy
about 60 cycles late. It may issue from C+3, two cycles after the bank sees the
cut, when the lane and crossbar registers hold only new-epoch events, in
any cycle in which no old-epoch head is left. It then uses cycles in which
nothing else is eligible, and it needs at least three free copy slots.

A copy-age counter starts at the cut and stops at 255. From C+257, 256
cycles after the bank saw the cut, the sweeper is overdue and takes forced
grants (see `Arbitration`_), so a bank that is busy in every cycle still
finishes its copy. The forced grant waits for a run of event and
management grants rather than a free-running phase, so no turn is lost
while the sweeper cannot issue.

Copy slots
----------

The snapshot writer writes one word a cycle into the single-port store, two
words for each entry. It has four copy slots. A slot is taken at grant. In
the add stage (G+2) the copy writes its byte word to ``{0, entry}`` straight
from the adder's operand, and its packet word waits in the slot. The writer
writes waiting packet words to ``{1, entry}`` in grant order, in cycles with
no byte word. A slot is freed at the end of its packet write, so a grant in
the next cycle can take it. The free count that a grant sees is the count
at the start of its cycle.

* A new-epoch event is not eligible while all four slots are taken, even
  if its entry is already copied. There is no bypass.
* A sweep or a read-clear takes a slot only while at least three are free,
  which keeps two for a pair of events. For a sweep, a slot that the read
  stage returns in the same cycle, because its entry was already copied,
  counts as free. Otherwise an event on a copied entry, granted in the
  cycle before, would hold off the sweeper in every second free cycle. A
  read-clear does not get this credit. With it, a read-clear and a forced
  sweep could start four copies in four cycles and hold an event for three
  cycles under the traffic rule.

``copy_pending`` falls at the end of the first cycle in which the sweeper
has no entry left and every slot is free. ``copy_busy`` is
``copy_pending`` or the bank's cut pulse, so it is high from C+1 until the
copy is done. No old-epoch operation is in flight then.

Export pipeline
---------------

When every bank has finished its copy, the formatter sends the header,
which needs no store data, and then reads the entries in export order.
Entry ``link*8 + class`` lies in store ``link[1:0]`` at entry
``{link[5:2], class}``. The store's read data is registered next to the
macro, two cycles after the read.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Work
   * - r
     - Byte word ``{0, entry}`` read from the entry's store
   * - r+1
     - Packet word ``{1, entry}`` read from the same store
   * - r+2
     - Byte word arrives from the store's read register
   * - r+3
     - Packet word arrives, and the entry is complete in one of two entry
       buffers
   * - r+4
     - Entry beat offered to the egress
   * - r+5
     - Beat on ``mgmt_out_tdata`` from the output flop

A new entry is read every two cycles while at most one other entry is read
and not yet accepted by the egress, so the two buffers absorb a stall of
``mgmt_out_tready`` without losing a word. The store is single-port. Its
writes (the copy) and its reads (the export) never meet, because the export
starts only after the copy and a tick during the export is not taken.

Export timing
-------------

The bound from a cut to the export header follows from the copy time of the
slowest bank.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Last store write of the bank
   * - Idle bank
     - Sweeps are granted in pairs from C+3. A pair granted in g and g+1
       writes its byte words in g+2 and g+3 and its packet words in g+4
       and g+5, and the next pair can start in g+5. Two entries take five
       cycles, so the 64th pair is granted in C+318 and C+319 and the last
       write is in C+323.
   * - Bank busy in every cycle
     - No free cycle before the sweeper is overdue in C+257. From then a
       forced sweep follows every three event or management grants, one
       every four cycles, and its two words are written in g+2 and g+3. At
       most 128 sweeps are needed, so the last is granted by C+765 and the
       last write is in C+768.
   * - Any other load, management included
     - No later than a bank busy in every cycle, by the argument below,
       which the runs after the table support but do not prove.

From C+257 three event or management grants in a row earn a forced grant.
It goes to the sweeper unless the sweeper lacks slots, and because the
sweeper counts a slot returned in the read stage as free, it lacks them only
while at least two uncopied entries are on their way to the store. A cycle
without any grant means the same. The sweeper always stands on an entry not
yet copied, so each of its grants copies one, and entries copied by events
and read-clears shorten the sweep. So from C+257 at least one entry is
finished in every four cycles, as in a bank busy in every cycle.

The testbench's overflow run loads one bank with two events in every three
cycles while management reads and read-clears its counters, and checks
every header against the bound. A bank-level harness used while the
arbitration was changed (not kept in the project) put the header at C+768
at worst over every periodic event pattern of period 4 to 9 (9,828
patterns), against C+828 with the sweeper stepping one entry a cycle, and
the last store write at C+764 at worst over 20,000 random loads with
management.

With the last store write in W, ``copy_pending`` falls at the end of W+1,
the formatter sees every copy done in W+2 and offers the header in W+3, and
the header is on the port in W+4. If a response beat is waiting and the
last packet was an export, the egress sends the response first, which adds
one cycle. With ``mgmt_out_tready`` high:

* The header is on ``mgmt_out_tdata`` at most 773 cycles (687 ns) after the
  cut cycle, and 327 or 328 cycles after it when every bank is idle and no
  counter request reaches a bank during the copy. Management operations
  take free cycles ahead of the sweeper.
* Entry reads start in the cycle after the header is accepted. The formatter
  reads the byte word and then the packet word of each entry from one
  store, so the first entry beat is on the port five cycles after the
  header and one follows every two cycles. The packet occupies the port for
  1 + 4 + 2 x 511 + 1 = 1,028 cycles, from the header to the last entry
  beat.
* The formatter is idle again in the cycle in which the last entry beat
  reaches the port. A tick is therefore always taken when ticks reach the
  formatter at least 1,800 cycles (1.60 us) apart and the egress is never
  held. Faster or held, a tick can be an overrun.

Histograms
==========

Sample lane ``i`` feeds histogram ``i`` without a crossbar. The binning is a
priority encode of the 24-bit occupancy.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Cycle
     - Stage
     - Work
   * - 0
     - lane
     - Sample registered
   * - 1
     - grant
     - Bin found, word address ``{link, bin[3:1]}`` formed, sample granted,
       read address to the macro
   * - 2
     - lookup
     - Macro data returns. The address is compared with the operations in
       the add stage, the write stage and the one written last cycle, and
       the newest match, or the macro data masked by the valid bit, is
       registered
   * - 3
     - add
     - Old word is the previous result if the add stage matched, else the
       registered word. Half ``bin[0]`` is incremented with saturation and
       the result registered
   * - 4
     - write
     - Macro written and word valid bit set for a sample, valid bit cleared
       for a read-clear, response from the result register

A sample is in its word by the end of cycle 4. Samples are granted first,
and a management operation is granted (``op_ready``) only in a cycle without
a sample. Its response follows exactly three cycles later. Because
management operations fill the gaps between samples, operations on one word
can be one, two or three grants apart, and the unit forwards from all three.

Each word has a valid bit in flops, cleared by reset and by a clear-all. A
clear-all takes effect at the end of its lookup stage. It clears the valid
bits and cancels the two operations granted before it (in the add and write
stages) and the held result, which are then neither forwarded nor marked
valid. Their responses still go out, and the clear-all itself returns zero.
A read-clear returns the word and clears both bins by clearing the word's
valid bit.

Link status
===========

Each link has six 6-bit pre-counters, one for each pulse type. The pulses
are registered at the end of cycle 0 on the ungated clock, and a pulse
increments its pre-counter at the end of cycle 1. The flush engine of a
group visits its 48 slots (16 links, three words each) in turn, one a
cycle. Slot (link, w) holds the pre-counters of types ``2w`` and ``2w+1``.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Cycle
     - Stage
     - Work
   * - s
     - slot
     - Both pre-counters taken and cleared, keeping a registered pulse of
       this cycle. Read address ``{link, w}`` to the macro if either count
       is nonzero or a management operation waits for this word.
   * - s+1
     - add
     - Macro data returns, and both counts are added into its 32-bit
       saturating halves. The result is registered.
   * - s+2
     - write
     - Macro written, or zero written for a read-clear. A read or read-clear
       returns the result.

A pre-counter holds at most 48 pulses, because its slot comes round every
48 cycles and a pulse registered in the slot's own cycle stays for the next
visit. Six bits are enough. A pulse is in its word by the end of cycle 51 at
the latest. Slots whose counts are both zero make no macro access. In the
first rotation after reset every slot writes and the macro data is taken as
zero, which gives every word a defined value. Reset clears the pre-counters
by running that flush with the pulses dropped, which costs one gate for
each slot rather than one for each counter bit.

Management reads and read-clears of a word are accepted (``op_ready``) only
in its slot and go through the flush pipeline with it. They return the word
with the slot's counts added, so a request never races a flush. A request
waits at most 47 cycles for its slot, and its response leaves at most 49
cycles after the operation reaches the group.

A group's clock runs while a pulse of the group is registered, while a
management operation waits, and for one rotation after the last pulse, by
which time every pre-counter has been flushed. The rotation advances only
on clocked cycles, so a slot still comes round within 48 clocked cycles of
a pulse.

The engine presents the type-1 count that it flushes in each word-0 slot
(``flush_uncorrected``) for the alarm of ECO 2.

Management and egress
=====================

Management takes one request at a time. The ingress beat register takes at
most one beat every two cycles, because ``mgmt_in_tready`` is a flop that
is low in the cycle after every transfer. The parser checks the opcode,
length and address in the order that the interface specification gives and
hands the operation to its unit in the cycle after the header is taken.
Counter requests go to bank ``link[1:0]``, histogram requests to the lane's
unit, and link-status requests to group ``link[5:4]``. CLEAR_ALL goes to all
four banks and all four histograms, and its response waits for all eight.
Management drops a unit's ``op_valid`` in the cycle after its ``op_ready``.

A header is taken only while the response queue, which has two entries, has
room, and the response is pushed one cycle after the unit answers. The next
header may wait in the beat register while a request executes.
``mgmt_in_tready`` is low while that register holds a beat not yet taken,
in the cycle after a transfer, and while the queue is full.

The egress (``tlm_egress``) sits inside the export formatter, on its gated
clock. It merges the response queue and the export packet, switches source
only after a beat with ``tlast``, and when both wait it takes the other
source than the last one. A skid register and the output flops sit at the
east edge, so every ``mgmt_out_*`` output comes straight from a flop and
upstream ready does not depend on ``mgmt_out_tready`` in the same cycle.

``mgmt_in_tready`` and ``mgmt_out_tvalid`` are flops cleared asynchronously
by their own reset synchronizer (``port_arst_n``), so they fall at the
moment ``core_rst_n`` is asserted. They are kept out of the scan chains.

Timestamp crossing
==================

The timestamp unit crosses ticks from ``ts_clk`` to ``core_clk`` with a
four-phase request and acknowledge, through three-stage synchronizers in
both directions.

* The ``ts_clk`` side raises ``request`` when it is idle (request low and
  synchronized acknowledge low) and sees ``ts_epoch`` or the synchronized
  software request. The same edge loads ``ts_tod`` into the hold register,
  which is clocked only then and held while the request is high.
* The ``core_clk`` side sees the synchronized request and, if armed, gives
  a one-cycle tick and takes the ToD from the hold register. The hold
  register has been stable for at least two ``core_clk`` cycles by then.
  The acknowledge follows the synchronized request, also while the core
  is in reset.
* The ``ts_clk`` side drops the request when it sees the acknowledge, and it
  is idle again once it sees the acknowledge low.

Neither request nor acknowledge synchronizer is reset. Each keeps sampling
through a reset, so after its own reset a side sees the true state of the
other side and never the reset value of its synchronizer.

A two-phase toggle handshake would be shorter, but a reset of one side alone
sets its toggle to zero while the other side still holds the last value, and
the other side then sees a change, which is a false epoch. The four-phase
handshake avoids this, because a request counts only on its rising edge
while the core is armed.

Software tick
-------------

TICK sets a software request flop in ``core_clk``. It is synchronized into
``ts_clk``, where it raises the request and captures the current ToD exactly
as ``ts_epoch`` does. Every tick that the core side takes clears the
software request, so a TICK that meets an epoch request already on its way
is served by that epoch's cut. The export header therefore always carries a
ToD sampled at the request, never the ToD of an earlier epoch.

Epoch spacing
-------------

A ``ts_epoch`` pulse is taken only while the ``ts_clk`` side is idle. We
count the round trip in the worst phase, allowing one extra edge in each
synchronizer for a late resolving first stage:

* Request rises at ``ts_clk`` edge 0. The core sees it within four
  ``core_clk`` edges and raises the acknowledge at the fifth, by 4.44 ns.
* The first ``ts_clk`` edge after that is edge 2. The acknowledge is through
  the synchronizer after edge 5, and the request falls at edge 6 (24 ns).
* The acknowledge falls by 28.44 ns, which is first sampled at edge 8 and
  is through after edge 11.
* Edge 12 can take a new pulse.

Pulses 12 ``ts_clk`` cycles (48 ns) or more apart are therefore always
taken. The count holds when the first pulse comes during a core reset,
because the acknowledge follows the request in reset too. Such a pulse
makes no tick, but the next one is taken 12 cycles after it. The export takes far longer, so this spacing never limits the
block.

Crossing constraints
--------------------

Paths from the hold register to the core capture register are bounded by a
maximum delay of one ``core_clk`` period, ignoring clock latency, with hold
checks removed. The synchronizer inputs are bounded the same way. These are
the only asynchronous paths.

Resets
======

Each reset is asserted asynchronously and released through a three-stage
synchronizer in its own domain. Inside, registers take a synchronous reset,
because ASAP7's scan flops have no reset pins. Only control state is reset,
that is valid bits, pointers, counters, state machines, sticky bits and port
flops. Data registers qualified by a valid bit take none. Two flops are the
exception to the synchronous rule, ``mgmt_in_tready`` and
``mgmt_out_tvalid``, which also clear asynchronously.

Every gated unit's clock gate is enabled while its reset is asserted, so
each of its flops sees reset edges.

Core reset alone
----------------

While ``core_rst_sync_n`` is low, lane inputs are ignored and every unit
holds its control state at reset. Valid bits clear, so every counter and
histogram word reads zero afterwards, and the link-status groups start with
their zeroing rotation. The timestamp core side is unarmed in reset, and
it arms only once it has seen the request low after the release. Its
acknowledge keeps following the request through the reset.

The ``ts_clk`` side is not reset. A request that it raises before or during
the core reset is acknowledged without a tick, and its handshake runs as in
normal operation, inside the reset or across the release. A request still
high at the release is dropped the same way. The ``ts_clk`` side is then
idle again within the round trip of `Epoch spacing`_, so a pulse taken
during the reset holds off no later pulse for longer than a taken pulse
does.

Timestamp reset alone
---------------------

The request falls at the first ``ts_clk`` edge in reset and the software
request synchronizer clears. The core side sees the request fall, drops the
acknowledge and arms. A request that rose before the reset and was seen by
the core makes one tick, and one that was not seen makes none. Because the
acknowledge synchronizer is not reset, the ``ts_clk`` side waits after its
release until the acknowledge is truly low before it raises a new request.
Counting, management and exports go on. A pending software request stays in
``core_clk`` and is served after the release.

Minimum lengths
---------------

``core_rst_n`` must stay low for at least 24 ``core_clk`` cycles. Most of
the core needs far less. The internal reset asserts at once, and a clock
gate may pass its first edge only one cycle later, so every flop has seen
reset by the second edge. The request synchronizer is not reset, so it shows
the true request at release whatever the length. On these grounds alone
8 cycles would leave ample margin.

The longer figure comes from the software request. The acknowledge plays no
part in it, since it follows the request in reset and out of it. Reset
clears the software request flop at the first edge, but the ``ts_clk`` side
can still see it high for four ``ts_clk`` edges and raise a request from it
up to 16.9 ns after the assertion. That request is through the core
synchronizer by 20.5 ns. The core side must still be in reset then, so that
it sees the request high before it can arm and drops it. Its logic first
runs at the fourth edge after ``core_rst_n`` rises, at least 2.7 ns after
the release, so the port must stay low for 17.8 ns, or 21 cycles. We
specify 24. A shorter reset followed at once by a write of snapshot_enable
can give a cut from a TICK that the reset cancelled.

``ts_rst_n`` must stay low for at least 8 ``ts_clk`` cycles. One edge drops
the request and clears the software synchronizer, and the release adds
three. Nothing on the ``ts_clk`` side depends on the core side's
acknowledge falling during the reset, because its acknowledge synchronizer
keeps sampling, so the handshake gives no reason for more. The logic
itself needs 2 cycles, one edge in reset after an assertion that may come
just before an edge. The 8 cycles leave margin for a late resolving
release.

Both resets together need each its own length, and they may be released in
either order. If ``ts_rst_n`` is released first, an epoch pulse taken while
the core is still in reset is dropped by the unarmed core.

After release
-------------

Counting ``core_clk`` rising edges after ``core_rst_n`` rises, the reset
synchronizer output rises after edge 3. The lanes and pre-counters take
their first input at edge 4. The ``mgmt_in_tready`` flop loads 1 at edge 4,
so the first ingress beat can transfer at edge 5. A late resolving first
stage adds one edge to each. The same count applies to ``ts_rst_n``, whose
side can take its first ``ts_epoch`` at edge 4.

Clocks and power
================

Clock gating
------------

``core_clk`` clocks everything but the ToD capture, which runs on
``ts_clk``. Gates sit near the root, one for each of the following:

* each counter bank (4)
* each snapshot store (4)
* each histogram unit (4)
* each link-status group (4)
* the export formatter with the egress (1)
* management (1)

Each gate is enabled while its unit is in reset, when work reaches it from
outside in the current cycle, and while a busy flop of the unit is set. The
enable is computed in cycle t and gates the edge that ends cycle t. The
logic that computes enables, the lanes, the crossbar, the link-status
pulse registers, management's ingress beat register with the
``mgmt_in_tready`` flop, the reset synchronizers, the timestamp core side and
the status register stay on the ungated clock. No port input reaches a gate
enable directly, because a gate near the root sees its clock well ahead of
the registers' mean arrival that the port budgets count from. The status register is there so
that a status event is never missed while management is idle, and the alarm
bit of ECO 2 will join it. On ``ts_clk`` one gate clocks the ToD hold
register.

Finer gating comes from load enables. The lane and crossbar data registers
load only with a valid event, a link-status group's clock stops once every
pre-counter has been flushed since its last pulse, and the ToD hold register
is clocked only on a capture. In ``shift`` mode ``test_mode`` drives the
gates' test enable, so every gate passes the clock.

Skew within ``core_clk`` is at most 80 ps, gated branches included. The
gates add an insertion delay to their branches that the tree must balance
against the ungated leaves. We aim at 70 ps or less at the slow corner, so
that the flops an ECO adds to existing leaves and the routing changes
around them keep the limit. The tree is balanced in three steps:

* The tree builder clusters at most 20 sinks within 50 um under each leaf
  buffer. Clustered by the buffers' load limit alone, gated branches with
  few, spread registers got leaves up to 100 um across, whose clock pins
  missed the 60 ps slew limit once routed.
* Each gate whose own registers arrive early on average gets delay buffers
  at its output, level by level from the root, until that mean is within
  half a buffer (10 ps) of the ungated registers' mean. Late branches are
  left alone, so the insertion delay does not grow.
* The macros' clock pins are taken off before the tree is built. Each macro
  then gets a buffer of its own beside a leaf buffer of its gate's register
  tree, driven from the same net, on the leaf within 30 um whose registers
  arrive nearest the ungated mean.
* On the routed and extracted tree, cells change only their threshold
  voltage, which keeps every wire. A clock net whose register or macro pins
  exceed 62 ps at the slow corner, or a net inside the tree over 130 ps,
  gets a faster driver. Then, one cell at a time, a tree cell whose whole
  subtree lies at the late end becomes faster, or one whose subtree lies at
  the early end slower, while that lowers the excess over two targets at
  both corners: a spread of 72 ps over all sinks, and 40 ps between each
  port register and the registers' mean arrival (the port budgets allow
  44.4 ps). The ungated tree's delay chain at the root gives the early end
  its room, and the clock gates and delay buffers of the late branches the
  late end's.

Idle power
----------

The standard-cell power with links up and no traffic must stay within 15%
of full load, and leakage counts on both sides. At idle every gate above is
closed, so what remains is the clock trunk to the 18 gates, the ungated
leaves and the leakage of every cell. The largest ungated group is the 384
link-status pulse registers. The rest are mostly valid bits, pointers and
synchronizers. Leakage is therefore the term that decides the ratio, and SLVT
cells, at most 35% of the count, are kept to the paths that need them.

Synthesis maps to LVT cells, and SLVT cells enter only through timing
repair. The ratio is measured from the idle and workload runs on the final
netlist with parasitics (``make power_ratio``). On the final database
``11_vt`` of rev A, built from the RTL before commit e0a304c, it is 14.62%:
3.73 mW idle against 25.52 mW under the throughput workload, at the typical
corner, cells only.

Floorplan
=========

Size
----

.. list-table::
   :header-rows: 1
   :widths: 26 10 26 18 20

   * - Macro
     - Count
     - Size (um)
     - Area (um2)
     - Total (um2)
   * - ``fakeregfile_128x64``
     - 12
     - 8.36 x 33.6
     - 280.9
     - 3,370.8
   * - ``fakeregfile_64x64``
     - 4
     - 8.36 x 28.0
     - 234.1
     - 936.3
   * - ``fakeram_256x64``
     - 4
     - 16.72 x 42.0
     - 702.2
     - 2,809.0
   * - All macros
     - 20
     -
     -
     - 7,116.0

The sizes are those of the kit's LEF views. The trial synthesis at
``PENDING_ENTRIES`` = 3 gives 6,884 um2 of standard cells
(runs/trial_synthesis.rst). At a starting utilization of 46%, counting cells
and macros over the core, the core is (6,884 + 7,116) / 0.46 = 30,435 um2,
and a 2:1 outline gives about 247 by 123 um, wide side north and south, with
macros on 23% of it. The floorplan script swaps every flop for its scan
version before it sizes the core, and the scan flops are larger, so the
outline is somewhat larger than this estimate. At RTL freeze the cell area
after the swap gave a core of 473 rows by 4,730 sites, 255.42 by 127.71 um
(die 257.58 by 129.87 um, 46.6% with taps). That outline is one of the
limits since and the floorplan script builds it as it is. The RTL fixes
after the freeze (commits e0a304c and 9599827) add about 240 um2 of cells,
so the floorplan now starts at 47.6%.

Bands
-----

Each band follows its data. Pulses come from the north, lanes from the
west, management from the east, and the timestamp from the south.

``flow/floorplan.tcl`` places every macro by query, in three bands:

* South band, from the south edge. The four histogram macros at the west
  end in two facing pairs (MY, R0, MY, R0), with their logic in the channel
  of each pair. The four snapshot stores (R0) sit at the east end of their
  banks' spans, each directly under its bank's packet macro. The timestamp
  capture and reset synchronizers sit near their south pins.
* Middle band, one row above the stores (42 um). Lanes and crossbar at the
  west edge above the histograms, then the four banks west to east, then
  the export formatter and management in the east tenth of the width. In
  each bank the byte macro (MY) stands at the west end and the packet
  macro (R0) at the east end, facing each other across the bank's logic.
  The next bank's byte macro stands back to back with the packet macro.
* North band. Each ``fakeregfile_64x64`` (R0) against the north edge, one
  channel short of the east end of its group's quarter of the width, so its
  pre-counters sit west of it and below the group's pulse pins.

The snapshot stores do not fit in the middle band. A row of twelve macros,
each with its pins toward logic, needs at least six logic channels of 14 um
or more, which is 133.8 + 6 x 14 = 217.8 um of the 247 um width before the
lanes, crossbar, export formatter and management. Under the packet macro the
store's write port lies one macro height from the bank logic, and its read
data is registered next to the store before it travels east to the
formatter.

Macros keep their pins (all on the left edge, M4) toward their logic, and
are placed only in orientations R0 and MY. Channels between macros, and
between a macro and the core edge, are either under 1 um or at least 14 um
wide, so that they can hold tapped rows. The script stops with an error if
a placement breaks this rule. Rows stop 2 um short of every macro, and a
soft blockage 4 um deep along each macro's pin edge leaves room for the
repair and hold buffers at the SRAM pins.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Edge
     - Pins
     - Content
   * - West
     - 312
     - ``smp0`` to ``smp3`` from 3 um above the histogram macros, then
       ``ev0`` to ``ev3`` above them, at a 0.24 um pitch
   * - North
     - 384
     - ``ls_pulse`` in link order, link 0 at the west end, evenly over the
       core width, so each group's 96 pins span its quarter
   * - East
     - 198
     - Management egress in the lower half, ingress in the upper half
   * - South
     - 87
     - ``ts_tod``, ``ts_epoch``, ``ts_clk``, ``ts_rst_n`` and chain 7 east
       of the last store, and ``core_clk``, ``core_rst_n``, ``test_mode``,
       ``scan_en`` and the ports of chains 0 to 6 in the gap between
       stores 1 and 2

West and east pins use M4, north and south pins M5. Signal routing uses M2
to M7 and the clock M4 to M7. The power mesh is on M8 and M9, with the
rails on M1 and M2 and straps on M5 to M7 that reach them and the macros'
M4 pins below it.

Power grid
----------

The static IR drop is at most 2% of 0.7 V, 14 mV, on each rail. Sign-off
counts about 190 mW at the workload: 28 mW of standard cells, 102 mW of the
macros' own Liberty power and 60 mW of macro estimates on top
(12 x 3 + 4 x 2 + 4 x 4 mW). The macros therefore draw 85% of the current,
about 13 mA for each 128x64 register file, 12 mA for each 64x64 file and
7 mA for each store. The four histogram macros in the south-west corner
draw 53 mA between them from about 75 by 35 um.

The block is fed from a bump array at 43.2 um, VDD and VSS in a
checkerboard (see the integration notes), so each bump carries about 30 mA.
The bump over the histogram macros is a VDD bump, and their VSS current
comes from the two nearest VSS bumps, 43 um away. That corner sets the
grid, and it is why VSS drops more than VDD. The strap offsets and via
rules are the same for both nets.

We split the 14 mV as follows:

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Part
     - Budget
     - How it is met
   * - Spreading from the bumps (M6 to M9)
     - 7 mV
     - M8 and M9 straps of 2 um at a 4.8 um pitch per pair, 83% of each layer,
       about 1 ohm a square per net in each direction; M6 and M7 straps of
       0.608 um at 2.7 and 2.16 um, in parallel with them
   * - Stack from M9 down to M5
     - 2 mV
     - full cut arrays at every crossing (V6 and V7 at a 0.08 um pitch, V8 at
       0.114 um)
   * - Macro connection
     - 3 mV
     - M5 straps of 0.216 um every 0.648 um over each macro, so each of a
       register file's 45 M4 pins per net is crossed 10 times, about 450 V4
       cuts per net
   * - Rails
     - 2 mV
     - M1 and M2 rails with M5 straps every 5.4 um; a row draws under 1 uA
       per um
   * - Total
     - 14 mV
     -

M6 and M7 straps are the widest that the deck allows, an odd multiple of
the minimum width under 0.64 um. M8 and M9 straps are at the technology's
2 um limit, so a bump pad of 16 um lands on three or four straps of its
net. M5 to M7 carried 7.5%, 17.4% and 0.6% of the signal demand in the first
full pass, so the straps leave room on them.

The flow's own analysis (OpenROAD's analyze_power_grid with sign-off's
per-instance powers, layer and via resistances, and the same feed points)
gave 9.2% on VDD and 13.7% on VSS for the first grid on the placed block,
against 9.5% and 14.1% in sign-off on the routed block. The same analysis
of this grid on the placed block gives 0.77% on VDD and 1.44% on VSS, the
worst point at the south-west histogram macros, as an estimate from
typical-only macro models. The run record of the grid rebuild lists each
step.

Timing budget
=============

Core period
-----------

At SS the period is 888.9 ps. Setup uncertainty takes 27 ps, and a 5% late
derate on the rest takes about 43 ps, so a register-to-register path has
about 818 ps for clock-to-output, logic, wires and setup. Hold uncertainty
is 8 ps, checked at FF.

Macros
------

The macro models are typical-only, so every macro figure here is an
estimate. Clock-to-output is 218 ps in the model and 240 ps with the 10%
derate that we apply to a typical view. Setup is 50 ps.

* A path from a macro output to a flop has about 888.9 - 27 - 240 = 622 ps
  before derate. The store read data is registered next to each store, and
  the bank and histogram read data passes only the valid mask and the
  forward select before its register.
* A path from a flop to a macro input has about 888.9 - 27 - 50 = 812 ps
  before derate. The bank's grant path (queue heads, arbiter, slot check,
  address select) ends here and is the deepest of these.

Inputs and outputs
------------------

.. list-table::
   :header-rows: 1
   :widths: 26 18 18 38

   * - Group
     - External
     - Inside
     - Inside, less uncertainty
   * - Event lanes
     - 355 ps
     - 534 ps
     - 507 ps
   * - Sample lanes
     - 400 ps
     - 489 ps
     - 462 ps
   * - Link-status pulses
     - 485 ps
     - 404 ps
     - 377 ps
   * - Management ingress
     - 445 ps
     - 444 ps
     - 417 ps
   * - Management egress
     - 445 ps
     - 444 ps
     - 417 ps
   * - Timestamp inputs
     - 1.6 ns
     - 2.4 ns
     -

Every lane and pulse lands in a register before any logic beyond a decode
or an increment. The pulses, with the smallest budget, land in input
registers on the ungated clock just below the north pins.

The pulses also open their group's clock gate. Driven straight from the
pins, an OR of 96 pulses would have to reach the gate's enable within the
same 377 ps, less the gate's earlier clock (a gate sees its clock ahead of
the flops it drives, by the insertion delay of its branch). The enable is
therefore taken from the registered pulses, one cycle later, and the
pre-counters count from those registers. The cost is 384 flops that are
clocked at idle.

On the egress the 417 ps hold the clock insertion delay to the east-edge
flops, their clock-to-output and the wire to the pin. The tree must reach
those flops early, and the flops sit at the pins.

Input hold
----------

The minimum input delay is zero. With a propagated clock, every input path
must be longer than the insertion delay at its capture flop at FF, plus the
hold time and 8 ps. About 670 ``core_clk`` input bits have logic behind them
(100 used event bits, 116 sample bits, 384 pulses and 67 management bits),
and each may need hold buffers. The cell estimate does not include them,
and since they are added after the clock tree, the trial synthesis count
does not show them either.

Crossing
--------

Only the paths listed in `Crossing constraints`_ cross between the clocks.

Model checking
==============

The counter bank's ordering rules were model-checked in Murphi before its
RTL, with two models that ``make model`` runs (rumur, C compiled with
``-O2 -mcx16``, 4 threads, a limit of 300 s each).

``murphi/bank_ops.m`` is untimed. It has two lanes with one-entry queues,
management with two tagged requests in flight, the tick and cut, the bank's
arbiter and handlers, the copy slots, the writer and the store. A handler
that meets a message its state does not expect is an error: a cut while a
copy is pending, a read-clear before the sweeper's start condition, a
clear-all during a copy, a second copy of one entry in an epoch, an export
of an entry not yet stored, a response out of order. It checks every
counter, response and snapshot entry against a reference, and that copies
complete and management is answered from every state.

``murphi/bank_pipe.m`` runs one rule per ``core_clk`` cycle, with the
lanes, queues, the arbiter of `Arbitration`_ (old-epoch heads, forced grant
after three event or management grants, lanes, management, sweep), the
grant, read, add and write stages, the previous-result register, a cache of
three entries, valid bits, copy slots, the writer with its byte word at the
add stage, the sweeper with its forced grant, and the clear-all and read-
clear holds. Management returns to the bank no sooner than four cycles
after its grant. It checks the old value of every operation at its add
stage, every copy and store word, that no new-epoch operation is granted
while an old-epoch event is left, that a waiting management operation loses
at most three grants in a row to events and none to a sweep that is not
forced, and that a ready sweeper loses at most eight grants in a row.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Model
     - States
     - Time (make model run)
   * - ``bank_ops.m``
     - 4,826,304
     - 112 s
   * - ``bank_pipe.m``
     - 10,940,648
     - 204 s

Both pass. With one rule broken on purpose (a two-entry cache, the copied
bit set at the add stage, no clear-all cancellation, no read-clear hold, no
forced sweep), the models fail with a counterexample, and the design review
names the bench run that repeats each one. A copy of the pipeline model with
management in the round robin and a check on event waits finds an event
that waits three cycles (614,106 states). The pipeline model has about 90 s
of margin, so anything added to it needs a cut elsewhere.

To fit the time limit the models leave out:

* size: one bank of two entries, two lanes, and in the pipeline model
  one-entry queues, one lane limited to one entry, and management reading
  only one entry
* values: one counter per entry wrapping at 2 (or 4 in ``bank_ops.m``), so
  an error of an even number of events is not seen, no drop flag and no
  ECO 1
* slots: two copy slots with a threshold of two in the pipeline model, so
  the event stall on a full set of slots and the rate case of DR1 are not
  reached
* time: a starvation limit of 4 cycles instead of 256, no export duration,
  no store read port, no overrun counting and no timestamp crossing
* waits: event queue waits, the bound of w and the 8-cycle latency are not
  checked by ``make model``
* forwarding: the model forwards from a cache of three results taken at
  the add stage and shifted once for each result, where the RTL compares
  in the read stage against the add stage, the write stage and a history
  register shifted once a cycle. Both cover the three operations granted
  before a read, but the RTL's form is checked only by the bench.
* conservative slot checks: the model lets a new-epoch event on a copied
  entry and a read-clear of a copied entry go without free slots, where
  the RTL stalls them, and it counts no slot for them when a sweep asks,
  as the RTL does for one returned in the read stage
* reset, clock gating, histograms and link-status groups

These parts rest on the bench runs instead.

ECO readiness
=============

ECO 1
   The byte increment becomes zero for a cell with the drop flag. The flag
   already reaches the add stage, and ``byte_increment`` is the one signal
   through which the byte count enters each bank's adder, so the ECO gates
   14 bits in each of four banks ahead of the adder. The forwarded case
   follows, because forwarding selects the other operand. The add loop
   keeps 40 ps of slack for the gate. The change is about 60 cells.

ECO 2
   A sticky alarm bit (STATUS bit 3) and its enable (bit 19) are added. The
   status register keeps both bits reserved and sits on an ungated clock
   leaf, so the new flops join an existing leaf. Each link-status group
   presents the type-1 count of its word-0 slot, and the ECO adds a
   nonzero detect for each group, an OR of the four, the two flops, their
   write and read logic, and the buffers for the wire from the north band.

The scan stitching can insert a new flop into a chain, and placement leaves
room near the bank add stages and the status register. Each ECO must stay
within 200 cells added or moved.
