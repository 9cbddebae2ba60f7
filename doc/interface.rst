=====================
Mesite-TLM interface
=====================

Mesite-TLM counts bytes and packets for each egress link and class of one
64-link quadrant, keeps an occupancy histogram for each link, accumulates six
kinds of link-status pulses for each link, and exports a time-stamped copy of
every byte and packet counter on each epoch tick. Software reaches the block
with in-band packets on a 64-bit AXI4-Stream ingress. Responses and export
packets leave on one 128-bit AXI4-Stream egress.

The internal design, its pipelines and the derivations of the bounds quoted
here are in the design specification.

Ports
=====

Every port except the timestamp inputs belongs to ``core_clk`` (888.9 ps).
``ts_tod`` and ``ts_epoch`` belong to ``ts_clk`` (4 ns), which is
asynchronous to ``core_clk``. Inputs are sampled at the rising edge and
outputs change after it. Budgets are the external delays of the block
implementation specification, section Targets.

.. list-table::
   :header-rows: 1
   :widths: 24 6 7 7 10 10 36

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Budget
     - Use
   * - ``core_clk``
     - in
     - 1
     - south
     -
     -
     - Core clock, 1.125 GHz
   * - ``ts_clk``
     - in
     - 1
     - south
     -
     -
     - Timestamp clock, 250 MHz, asynchronous
   * - ``core_rst_n``
     - in
     - 1
     - south
     - async
     -
     - Core reset, active low
   * - ``ts_rst_n``
     - in
     - 1
     - south
     - async
     -
     - Timestamp reset, active low
   * - ``scan_en``
     - in
     - 1
     - south
     -
     -
     - Scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - south
     -
     -
     - Forces every clock gate on and passes each reset straight through, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     - south
     -
     -
     - Chains 0 to 6 on ``core_clk``, chain 7 on ``ts_clk``
   * - ``scan_out``
     - out
     - 8
     - south
     -
     -
     - Chain outputs
   * - ``ev0_valid`` .. ``ev3_valid``
     - in
     - 1
     - west
     - ``core_clk``
     - 355 ps in
     - Event lane valid
   * - ``ev0_data`` .. ``ev3_data``
     - in
     - 48
     - west
     - ``core_clk``
     - 355 ps in
     - Event word
   * - ``smp0_valid`` .. ``smp3_valid``
     - in
     - 1
     - west
     - ``core_clk``
     - 400 ps in
     - Sample lane valid
   * - ``smp0_data`` .. ``smp3_data``
     - in
     - 28
     - west
     - ``core_clk``
     - 400 ps in
     - Sample word
   * - ``ls_pulse``
     - in
     - 384
     - north
     - ``core_clk``
     - 485 ps in
     - ``ls_pulse[6*link+type]``, pins in link order from the west end
   * - ``mgmt_in_tvalid``
     - in
     - 1
     - east
     - ``core_clk``
     - 445 ps in
     - Ingress valid
   * - ``mgmt_in_tdata``
     - in
     - 64
     - east
     - ``core_clk``
     - 445 ps in
     - Ingress beat
   * - ``mgmt_in_tlast``
     - in
     - 1
     - east
     - ``core_clk``
     - 445 ps in
     - Last beat of a request
   * - ``mgmt_in_tready``
     - out
     - 1
     - east
     - ``core_clk``
     - 445 ps out
     - Ingress ready, cleared at once by ``core_rst_n``
   * - ``mgmt_out_tvalid``
     - out
     - 1
     - east
     - ``core_clk``
     - 445 ps out
     - Egress valid, cleared at once by ``core_rst_n``
   * - ``mgmt_out_tdata``
     - out
     - 128
     - east
     - ``core_clk``
     - 445 ps out
     - Egress beat
   * - ``mgmt_out_tlast``
     - out
     - 1
     - east
     - ``core_clk``
     - 445 ps out
     - Last beat of a response or export packet
   * - ``mgmt_out_tready``
     - in
     - 1
     - east
     - ``core_clk``
     - 445 ps in
     - Egress ready
   * - ``ts_tod``
     - in
     - 64
     - south
     - ``ts_clk``
     - 1.6 ns in
     - Time-of-day count of the timing block
   * - ``ts_epoch``
     - in
     - 1
     - south
     - ``ts_clk``
     - 1.6 ns in
     - Epoch pulse, one ``ts_clk`` cycle wide

Every ``mgmt_*`` output comes straight from a flop. The two AXI4-Stream
interfaces follow the usual rules: a beat transfers at a rising edge at which
``tvalid`` and ``tready`` are both high, and a source that has raised
``tvalid`` holds it and its beat until the transfer.

The ingress takes at most one beat every two cycles. ``mgmt_in_tready``
does not depend on ``mgmt_in_tvalid`` and is low:

* in the cycle after every transfer
* while a received beat waits to be parsed, as the header of the next
  request does while the current one executes
* while the response queue holds two responses
* while ``core_rst_n`` is asserted and until it rises after release (see
  `Reset`_)

It is high in every other cycle.

``mgmt_out_tvalid`` and the beat hold while ``mgmt_out_tready`` is low, and
``mgmt_out_tready`` may stay low for any time.

Lanes
=====

Events
------

An event lane carries at most one event every two cycles. The event word is:

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - [5:0]
     - link
     - Egress link of the quadrant
   * - [8:6]
     - class
     - Traffic class
   * - [9]
     - drop
     - The cell was dropped
   * - [23:10]
     - bytes
     - Byte count of the cell
   * - [47:24]
     -
     - Ignored

Each event adds its byte count to the 64-bit byte counter of (link, class)
and one to its 48-bit packet counter. Both counters wrap. An event with the
drop flag is counted in the same way, and it also increments the
DROPPED_CELLS register of its bank. The bank is ``link[1:0]`` and the entry
within the bank is ``{link[5:2], class}``, so consecutive links fall in
different banks.

An event is lost only when it finds its queue full, and it is then counted
in QUEUE_OVERFLOW_COUNT of its bank. No event is lost, and every event is in
its counter by the end of its eighth cycle (cycle 7, counting its port cycle
as 0), while no bank receives more than two events in any four consecutive
cycles. The design specification derives this rule in its section Traffic
rule.

Samples
-------

Sample lane ``i`` carries links ``16i`` to ``16i+15``. The sample word holds
the link within the group in [3:0] and a 24-bit occupancy in [27:4]. Bin 0
counts occupancy 0, bin ``k`` (1 to 14) counts occupancy in
``[2^(k-1), 2^k)``, and bin 15 counts occupancy of ``2^14`` or more. Bins are
32 bits wide and saturate at ``2^32-1``. A histogram word holds bin ``2p`` in
[31:0] and bin ``2p+1`` in [63:32], where ``p`` is the bin pair (0 to 7).

A sample lane may carry a sample in every cycle without loss. At more than
one sample every two cycles on a lane, management operations on that
histogram wait until the lane leaves a free cycle.

Link status
-----------

``ls_pulse[6*link+type]`` carries at most one pulse a cycle for each link
(0 to 63) and type (0 to 5). Type 1 counts uncorrected codewords. Each link
has three 64-bit words. Word ``w`` (0 to 2) holds the count of type ``2w`` in
[31:0] and of type ``2w+1`` in [63:32], each 32 bits wide and saturating.

A pulse reaches its word by the end of its cycle 51, counting its port
cycle as 0. Until then it waits in a pre-counter, and a read or read-clear
of the word either includes it or leaves it for later (see
`Where requests meet`_).

Management requests
===================

A request is one packet of 64-bit beats with ``tlast`` on its last beat. The
first beat is the header:

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - [3:0]
     - opcode
     - Operation
   * - [7:4]
     -
     - Ignored
   * - [15:8]
     - tag
     - Returned in the response
   * - [31:16]
     - address
     - Register or counter address
   * - [63:32]
     -
     - Ignored

.. list-table::
   :header-rows: 1
   :widths: 8 22 7 30 33

   * - Opcode
     - Name
     - Beats
     - Address
     - Outcome
   * - 0x1
     - REG_WRITE
     - 2
     - Register, with the data in the second beat
     - The register is written. Response data 0.
   * - 0x2
     - REG_READ
     - 1
     - Register
     - Data is the register.
   * - 0x3
     - COUNTER_READ
     - 1
     - ``{link[5:0], class[2:0]}``
     - Data is the byte counter, data_hi the packet counter.
   * - 0x4
     - COUNTER_READ_CLEAR
     - 1
     - ``{link[5:0], class[2:0]}``
     - Both counters are returned as COUNTER_READ returns them, then cleared.
   * - 0x5
     - HIST_READ
     - 1
     - ``{lane[1:0], link[3:0], pair[2:0]}``
     - Data is the histogram word.
   * - 0x6
     - HIST_READ_CLEAR
     - 1
     - ``{lane[1:0], link[3:0], pair[2:0]}``
     - The word is returned, then both bins are cleared.
   * - 0x7
     - LS_READ
     - 1
     - ``{link[5:0], word[1:0]}``
     - Data is the link-status word.
   * - 0x8
     - LS_READ_CLEAR
     - 1
     - ``{link[5:0], word[1:0]}``
     - The word is returned, then both halves are cleared.
   * - 0x9
     - CLEAR_ALL
     - 1
     - Ignored
     - Every byte and packet counter and every histogram word is cleared.
       Response data 0.
   * - 0xA
     - TICK
     - 1
     - Ignored
     - A software epoch tick is requested. Response data 0.

In ``link`` the histogram address uses the link within the lane's group.
CLEAR_ALL does not touch link-status words, registers or the snapshot that
an export is sending.

Errors
------

A request is checked in the order below, so BAD_OPCODE takes precedence over
BAD_LENGTH and BAD_LENGTH over BAD_ADDRESS. The first check that fails sets
the response status, nothing is executed, and the ``bad_request`` status
event is raised.

#. An opcode other than 0x1 to 0xA gives BAD_OPCODE. Beats up to ``tlast``
   are consumed.
#. A packet with the wrong number of beats gives BAD_LENGTH. When ``tlast``
   comes early, the next beat is taken as the next header. When it comes
   late, the extra beats up to ``tlast`` are consumed.
#. An address out of range gives BAD_ADDRESS. Counter and histogram
   addresses must have bits [15:9] zero, and link-status addresses must have
   bits [15:8] zero and ``word`` below 3. A register read of an unmapped
   address, and a register write to an unmapped or read-only address, give
   BAD_ADDRESS. The address of a REG_WRITE counts only when its length is
   right, so a REG_WRITE of three or more beats to a read-only register
   gives BAD_LENGTH.

Responses
---------

Every request gets exactly one response beat, with ``tlast`` high, in the
order of the requests. The block executes one request at a time, and its
response queue holds two responses.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - [3:0]
     - kind
     - 0x1
   * - [7:4]
     - status
     - 0 OK, 1 BAD_OPCODE, 2 BAD_LENGTH, 3 BAD_ADDRESS
   * - [15:8]
     - tag
     - Tag of the request
   * - [63:16]
     - data_hi
     - Packet counter for COUNTER_READ and COUNTER_READ_CLEAR, else 0
   * - [127:64]
     - data
     - Read data, else 0

An error response carries zero data. The response to REG_WRITE is sent once
the register holds the new value. The response to CLEAR_ALL is sent once all
four banks and all four histograms have taken the clear. The response to
TICK is sent once the request has been handed to the timestamp crossing, and
it does not say whether a cut followed.

The time a request takes depends on its unit. The table gives it with no
other request in progress, the egress free and ``mgmt_out_tready`` high.
Counting rising edges from the one at which the request's last beat
transfers as edge 0, ``mgmt_out_tvalid`` rises with the response at the
edge shown.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Request
     - Edge
     - Added wait
   * - REG_READ, REG_WRITE, TICK, any error
     - 3
     -
   * - COUNTER_READ, COUNTER_READ_CLEAR
     - 7
     - Cycles the bank takes to grant it, at most 2 under the traffic rule
       of `Events`_ outside a snapshot copy
   * - HIST_READ, HIST_READ_CLEAR
     - 7
     - Cycles until the lane leaves a cycle without a sample
   * - LS_READ, LS_READ_CLEAR
     - 6 to 53
     - None. The group answers at most 49 cycles after the request reaches
       it, in the flush slot of the word.
   * - CLEAR_ALL
     - 7
     - Cycles until every bank and histogram has granted it

After a cut, a COUNTER_READ_CLEAR waits until the bank's sweeper may start
and three copy slots are free, and a CLEAR_ALL until every bank has finished
its copy. An overdue copy takes one grant in four from a bank that is busy
in every cycle. A response also waits for an export packet that is under
way, up to 1,028 cycles.

Export packet
=============

On a cut the block copies every byte and packet counter into its snapshot,
then sends one export packet of 513 beats: a header and 512 entry beats.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Header beat
   * - [3:0]
     - kind
     - 0x2
   * - [15:4]
     -
     - 0
   * - [31:16]
     - entries
     - 512
   * - [63:32]
     - epoch
     - Number of cuts taken since reset, 1 in the first export
   * - [127:64]
     - ToD
     - ``ts_tod`` captured for the tick

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Entry beat
   * - [3:0]
     - kind
     - 0x3
   * - [6:4]
     - class
     -
   * - [7]
     -
     - 0
   * - [13:8]
     - link
     -
   * - [15:14]
     -
     - 0
   * - [63:16]
     - packets
     - Packet counter at the cut
   * - [127:64]
     - bytes
     - Byte counter at the cut

Entry beats go in the order ``link*8 + class`` (link 0 classes 0 to 7, then
link 1), and ``tlast`` is high on the last entry beat only. The egress
switches between export packets and response beats only after a beat with
``tlast``, so a response never appears inside an export packet.

With ``mgmt_out_tready`` high from the cut on, the first entry beat follows
the header by five cycles and the others follow one every two cycles, so
the packet takes 1,028 cycles from the header to the last entry beat. The
header reaches the port at most 773 cycles after the cut cycle, and at most
328 cycles after it when no bank has events or counter requests during the
copy. A held ``mgmt_out_tready`` delays both by the cycles it is low, and
after it the entry beats can follow the header sooner.

The snapshot of (link, class) holds exactly the events whose port cycle is
at or before the cut cycle, less whatever a CLEAR_ALL or read-clear granted
before the cut removed. A read-clear granted after the cut does not change
the snapshot. The design specification derives the bounds above in its
section Export timing.

Ticks and the cut
-----------------

A tick comes from a ``ts_epoch`` pulse or from a TICK request. It is handled
as follows:

* While snapshot_enable is 0, a tick is ignored. It makes no cut and no
  overrun.
* While a snapshot copy is pending or an export packet is under way, a
  tick is not taken. OVERRUN_COUNT increments and the overrun status event
  is raised. The export counts as under way until its last beat has entered
  the egress registers, which with ``mgmt_out_tready`` low can be up to two
  beats before that beat transfers.
* Otherwise the tick makes a cut. EPOCH_COUNT increments and the copy
  starts.

The ``ts_clk`` edge that samples ``ts_epoch`` high raises the crossing
request and loads ``ts_tod`` into the capture register in the same edge.
Counting ``core_clk`` edges from the first one that samples the raised
request as edge 1, the cut cycle ends at edge 4, or at edge 5 when the first
synchronizer stage resolves late. The captured ToD therefore comes at most
five ``core_clk`` cycles before the end of the cut cycle.

A pulse of ``ts_epoch`` is taken only while the crossing is idle. Pulses at
least 12 ``ts_clk`` cycles apart are always taken. A pulse that comes sooner
after the previous taken one can be lost, and it is counted nowhere. A pulse
while ``ts_rst_n`` is low is ignored.

A TICK request is carried into ``ts_clk``, where the current ``ts_tod`` is
captured and the request raised as for ``ts_epoch``. The export header
therefore never carries the ToD of an earlier epoch pulse. A TICK stays
pending until the next tick reaches the core side, whatever its source, and
that tick serves it. A TICK that meets an epoch request already on its way
is therefore served by that request and its ToD, and a TICK while an
earlier one is still pending merges with it. If the tick that serves a TICK
is an overrun, or is ignored because snapshot_enable is 0, the TICK makes
no cut of its own.

Registers
=========

Registers are 64 bits wide and addressed by word. Unused bits read 0.
Registers other than STATUS ignore writes to their unused bits. Only
``core_rst_n`` resets them. CLEAR_ALL leaves them alone. Counting the edge
at which a REG_WRITE's last beat transfers as edge 0, the write acts at
edge 1, so a tick in the cycle that ends at edge 1 still sees the old
snapshot_enable.

.. list-table::
   :header-rows: 1
   :widths: 12 24 8 14 42

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ID
     - RO
     - ``0x4D45_5349_5445_0001``
     - Block identifier and revision 1
   * - 0x001
     - CONTROL
     - RW
     - 0
     - [0] snapshot_enable
   * - 0x002
     - STATUS
     - RW, W1C
     - 0
     - Sticky bits and their enables, below
   * - 0x003
     - EPOCH_COUNT
     - RO
     - 0
     - [31:0] cuts taken, wraps
   * - 0x004
     - OVERRUN_COUNT
     - RO
     - 0
     - [31:0] ticks not taken because a copy or export was under way, saturating
   * - 0x010 + b
     - QUEUE_OVERFLOW_COUNT
     - RO
     - 0
     - [31:0] events of bank ``b`` lost at a full queue, saturating
   * - 0x014 + b
     - DROPPED_CELLS
     - RO
     - 0
     - [31:0] events of bank ``b`` with the drop flag, saturating

Status register
---------------

.. list-table::
   :header-rows: 1
   :widths: 10 22 14 54

   * - Bit
     - Name
     - Access
     - Meaning
   * - 0
     - overrun
     - sticky, W1C
     - A tick was not taken
   * - 1
     - queue_overflow
     - sticky, W1C
     - An event was lost at a full queue in any bank
   * - 2
     - bad_request
     - sticky, W1C
     - A response with a status other than OK entered the response queue
   * - 3
     - reserved
     - reads 0
     - Kept for a later alarm bit
   * - 16
     - overrun_enable
     - RW
     - Lets bit 0 set
   * - 17
     - queue_overflow_enable
     - RW
     - Lets bit 1 set
   * - 18
     - bad_request_enable
     - RW
     - Lets bit 2 set
   * - 19
     - reserved
     - reads 0
     - Kept for the enable of the later alarm bit

A sticky bit sets in the cycle of its event when its enable is 1, and stays
set until software writes a 1 to it. An event while the enable is 0 is not
remembered. A write clears each sticky bit whose data bit is 1 and loads
bits [18:16] from the data. Writes to the reserved bits and to bits outside
these are ignored.

When an event and a clearing write meet in one cycle, the event wins and the
bit stays set. A write that changes an enable takes effect from the next
cycle, so an event in the cycle of the write uses the old enable. The status
register keeps its clock while the rest of management is idle, so no event
is missed.

Where requests meet
===================

Management requests never overlap each other, because they run one at a
time. The cases below are those where a request meets traffic, a tick or a
reset. Where the order is free, the bench must accept either outcome, and
each event, sample or pulse falls on exactly one side.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Outcome
   * - Event and COUNTER_READ on one counter
     - The bank orders them by grant. The read returns every event granted
       before it. Under the traffic rule, an event whose port cycle is 8 or
       more cycles before the cycle in which the request's last beat
       transfers is included, and one whose port cycle ends at or after
       the edge at which the response rises is not. Between them the order
       is free.
   * - Event and COUNTER_READ_CLEAR on one counter
     - Ordered as for a read. Events before the clear are in the returned
       value, and events after it count from zero. The returned values of
       every read-clear plus a final read add up to all events accepted.
   * - CLEAR_ALL and events in flight
     - Each bank takes the clear at its own grant. Updates granted before it
       are cancelled, even those not yet written, and events granted after
       it count from zero. Events that enter 8 or more cycles before the
       last beat are cleared, events whose port cycle ends at or after the
       edge at which the response rises are counted, and between them the
       order is free. The byte and packet counters of one entry always
       move together. DROPPED_CELLS still counts the dropped cells among
       the cancelled events.
   * - CLEAR_ALL and samples in flight
     - As for events, in each histogram.
   * - CLEAR_ALL during a snapshot copy
     - The clear waits until every bank has finished its copy, so the
       snapshot is complete. During the export that follows, the clear goes
       ahead and the export still sends the copied values.
   * - Read-clear just after a cut
     - The bank holds the read-clear until every event of the old epoch has
       been granted and three copy slots are free. The snapshot holds the
       value before the clear, with every event at or before the cut
       cycle.
   * - Read-clear or CLEAR_ALL reaching its bank at the cut
     - The bank sees the cut one cycle after the cut cycle. A read-clear
       granted up to then, and a CLEAR_ALL granted up to the cut cycle,
       count as before the cut. A CLEAR_ALL that reaches the bank later
       waits for the copy. The order is free, and the snapshot agrees with
       whichever order the bank took. It holds the events after the clear
       and at or before the cut cycle.
   * - Event or read-clear on an entry not yet copied
     - The value before the change goes into the snapshot first. Whichever
       is granted first does this.
   * - Histogram sample and HIST_READ_CLEAR on one word
     - Ordered by grant, with samples first. Samples before the clear are
       in the returned value and later samples count from zero. The window
       is the one given for events.
   * - Pulse and LS_READ_CLEAR on one word
     - The request is served in the flush slot of its word. The returned
       value holds the pulses flushed up to that slot, and later pulses are
       kept for the next flush. A pulse whose port cycle is 52 or more
       cycles before the request's last beat is included, and one whose
       port cycle ends at or after the edge at which the response rises is
       not. Between them the order is free, and nothing is lost or counted
       twice.
   * - Tick during a copy or an export
     - Not taken, counted as an overrun (see `Ticks and the cut`_).
   * - TICK and ``ts_epoch`` together
     - If the TICK executes before the block takes the epoch's request, one
       cut serves both. Otherwise the TICK makes its own request, which
       arrives during the copy and counts as an overrun.
   * - Clearing snapshot_enable during a copy or export
     - The copy and export finish. Later ticks are ignored.
   * - Egress backpressure
     - ``mgmt_out_tvalid`` and the beat hold. Counting goes on. The export
       takes longer, so more ticks can overrun, and once the two-entry
       response queue is full ``mgmt_in_tready`` falls.
   * - Response and export ready together
     - The egress alternates at packet boundaries, so a response waits for
       at most one export packet and a header for at most one response.
   * - Event and a register read of a count
     - A read of QUEUE_OVERFLOW_COUNT includes an event whose port cycle
       is 8 or more cycles before the cycle in which the request's last
       beat transfers, and so does a read of DROPPED_CELLS under the
       traffic rule. Neither includes one whose port cycle ends at or after
       the edge at which the response rises. Between them the order is
       free.

Reset
=====

Each reset is asserted asynchronously and released through a three-stage
synchronizer in its own domain. While a reset is low, the ports of its
domain take nothing: lane inputs are ignored, ``mgmt_in_tready`` and
``mgmt_out_tvalid`` are low, and ``ts_epoch`` is ignored.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Reset
     - Minimum length
     - Effect
   * - ``core_rst_n`` alone
     - 24 ``core_clk`` cycles
     - Every counter, histogram word and link-status word reads 0
       afterwards, and registers return to their reset values, so
       snapshot_enable is 0 and no tick makes a cut until software sets it.
       Requests and packets in flight are dropped without a response. A tick
       request in flight across the crossing, or raised from a TICK that the
       reset cancelled, is dropped.
   * - ``ts_rst_n`` alone
     - 8 ``ts_clk`` cycles
     - Counting and management go on. A tick request already raised is
       either taken once or dropped. A pending TICK is kept and served after
       the reset.
   * - Both together
     - Each its own
     - As both of the above. The resets may be released in either order.

The design specification derives these lengths in its section Resets.

Assertion
   A transfer completes at a rising edge only if ``core_rst_n`` was high at
   that edge. ``mgmt_in_tready`` and ``mgmt_out_tvalid`` fall as soon as
   ``core_rst_n`` falls, without waiting for an edge. An egress packet under
   way ends without ``tlast``, and the receiver must drop it. An ingress
   packet cut by the reset is discarded, and the sender must start again
   with a header.

Release
   Counting from the first ``core_clk`` rising edge after ``core_rst_n``
   rises as edge 1, the first event, sample and pulse taken are those sampled
   at edge 4. ``mgmt_in_tready`` rises after edge 4, so the first ingress beat
   can transfer at edge 5. When the first synchronizer stage resolves late,
   each of these comes one edge later. After ``ts_rst_n`` rises, the first
   ``ts_epoch`` pulse taken is the one sampled at the fourth ``ts_clk`` edge,
   or the fifth.

Test mode
=========

In the ``shift`` mode ``scan_en`` and ``test_mode`` are 1 and both clocks run
at 10 ns. ``test_mode`` turns every clock gate on and hands each reset
straight from its port to the logic. Each scan chain holds flops of one clock
only. The flops driving ``mgmt_in_tready`` and ``mgmt_out_tvalid`` are not in
any chain.
