==========================
Mesite-TLM design review
==========================

The plan was reviewed against the requirements by readers who worked
concrete cases through it. DR1 to DR11 come from that review and DR12 to
DR15 from a second reading of the plan. DR16 to DR22 were found while the
specification was written, and DR23 to DR25 by the Murphi models. DR26
to DR30 were found after layout, by failing cases at the ports and by a
second reading of the arbitration change that mends them. Each
entry stays open until the test or run that covers it exists and passes.

Bench runs of ``tb/mesite_tlm_tb.sv`` are named by their ``+test=``
plusarg. Runs marked "not yet written" do not exist in the repository.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 32 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - Copy-on-write can take all of the store's bandwidth. After a cut the
       sweeper fills every copy slot on an idle bank, then pairs of events
       to uncopied entries every four cycles wait for slots and reach their
       counters in cycle 8. Read-clears of uncopied entries add more and
       overflow a queue.
     - high
     - Four copy slots held from grant to the second store write. Events
       take any free slot, sweeps and management copies only while three are
       free.
     - ``snapshot`` (idle bank 0 across a cut, pairs every four cycles to
       uncopied entries and three read-clears). The models check the slots
       but cannot reach the rate case.
   * - DR2
     - A bank that gets an event in every cycle never gives the sweeper a
       free cycle, so its copy never ends, no export leaves and every later
       tick is an overrun.
     - high
     - The sweeper becomes overdue 256 cycles after the bank sees the cut
       and takes the forced grants. The specification bounds the cut to
       header time at 773 cycles.
     - ``overflow`` (bank 0 granted an event every cycle across two ticks,
       header bound and no overrun), ``make model`` (fails without the
       forced sweep)
   * - DR3
     - With the copied bit set only at the write stage, two new-epoch events
       on one uncopied entry in consecutive cycles both copy, and the store
       ends with a new-epoch value. A sweep one cycle after an event does
       the same.
     - high
     - The copied map is read and set at grant for events, read-clears and
       sweeps.
     - ``make model`` (fails with the bit set at the add stage: old-epoch X
       on both lanes in the cut cycle, new-epoch X at C+2 and C+3, the
       snapshot must hold V+2), ``snapshot`` (events on one entry in every
       cycle around the cut)
   * - DR4
     - An old-epoch event still in a lane register at the cut reaches its
       queue after the sweeper has copied its entry, and it is missing from
       the snapshot.
     - high
     - The sweeper starts two cycles after the bank sees the cut and only
       once no old-epoch head is left.
     - ``snapshot`` (an event on each bank's first swept entry in each of
       the cycles C-2 to C+1)
   * - DR5
     - A clear-all is undone by an update granted before it whose write
       lands after it, or whose result is still in the cache. A clear-all
       during a copy makes the sweeper copy zeros.
     - high
     - Clear-all is a bank operation that clears the valid bits, the cache
       and the previous result at grant and cancels older operations in
       flight. It is not granted while a copy is pending.
     - ``clear`` (clear-all at nine offsets against back-to-back updates,
       and one just after a cut), ``make model``
   * - DR6
     - A link-status read-clear in the cycle after a flush reads the word
       before the flush lands and then writes zero over the flushed sum. With
       every slot busy a read never finds a free cycle and the in-order
       responses stop.
     - high
     - Management reads and read-clears are served in the word's own flush
       slot, through the flush pipeline.
     - ``link_status``
   * - DR7
     - Histogram samples to one word two cycles apart with a management
       operation between them: the single forward entry holds the
       management result, and the second sample misses the first.
     - medium
     - The histogram forwards from every operation in flight, as the bank
       does.
     - ``clear`` (samples to one word every second cycle with reads and
       read-clears between them, and samples in any cycle on two words)
   * - DR8
     - Histogram and link-status words are never initialized, so the first
       sample or flush adds to random macro contents.
     - high
     - Histogram words have valid bits cleared by reset and clear-all. The
       first link-status rotation after reset writes every word from zero.
     - ``core_reset`` (a sample and pulses in the first accepted cycle
       after each reset, read back), ``make fourstate`` (Icarus, macros
       full of unknowns). Icarus reads an unknown valid bit as clear, so
       that run does not show a histogram valid bit left without reset.
   * - DR9
     - The ECO 2 alarm flop placed on management's gated clock misses a
       one-cycle flush while management is idle.
     - medium
     - The status register sits on an ungated clock leaf in the base
       revision.
     - gate-level simulation of ``mesite_tlm_eco2`` (not yet written)
   * - DR10
     - A synchronously reset ``mgmt_in_tready`` is still high at the first
       edge after ``core_rst_n`` falls, so a beat transfers into logic that
       is in reset.
     - medium
     - ``mgmt_in_tready`` and ``mgmt_out_tvalid`` clear asynchronously from
       their own synchronizer, outside the scan chains. Every management
       output comes from a flop at the east edge.
     - ``core_reset`` (reset at a random phase with a beat waiting, and
       the port monitors of every run), SS functional STA in sign-off
   * - DR11
     - A reset on every data register costs a gate per bit in ASAP7, up to
       17% of the cell budget with no function.
     - medium
     - Only control state is reset. Link-status pre-counters are cleared by
       a zeroing flush, one gate per slot.
     - runs/trial_synthesis.rst, ``make fourstate`` (no control output
       unknown after reset)
   * - DR12
     - A clear-all invalidates the cache, then the result of an update
       granted one cycle before it enters the cache as valid. The next
       update of the entry hits it and writes 15 where 5 is right.
       Histograms share the structure.
     - high
     - Every operation in flight at a clear-all is cancelled. Its result
       enters neither the cache nor the previous result as valid and sets
       no valid bit. The histograms follow the same rule.
     - ``make model`` (fails without cancellation: X on both lanes in
       cycles 0 and 2, clear-all granted between them), ``clear`` with the
       clear-all at each of nine offsets against a counter and a histogram
       word
   * - DR13
     - A read-clear granted just after the cut, while an old-epoch event is
       still in a lane register, copies 100 and clears the entry. The old
       event then adds to zero, and the snapshot misses it. A clear-all
       released just before the cut and granted just after exports zeros
       for uncopied entries.
     - high
     - Read-clears are held from the cut until the sweeper's start
       condition. The clear-all hold is checked at the bank's grant.
     - ``make model`` (fails without the hold: X on both lanes in the cut
       cycle and a read-clear of X presented in C, C+1 or C+2, the snapshot
       and the response must both be V+2), ``snapshot`` (read-clears timed
       to reach each bank in the cycles after the cut, and a clear-all
       landing just after it)
   * - DR14
     - A TICK exports the ToD of the last epoch pulse, or no valid ToD at
       all after reset, because the ToD is captured only on ``ts_epoch``.
     - medium
     - The software request is synchronized into ``ts_clk``, which captures
       the current ToD and raises the same request as an epoch.
     - ``snapshot`` (a TICK before any ``ts_epoch`` and one long after the
       last)
   * - DR15
     - With management in the round-robin, an overdue sweep and a
       management read take the two cycles ahead of a pair of events, and
       the second event is written in cycle 8. With management only in free
       cycles, a busy bank starves it and the in-order responses hang.
     - high
     - Management ranks below events. After three event grants in a row
       while management or the overdue sweeper waits, the next grant is
       forced to them, the sweeper first. Under the traffic rule no forced
       grant occurs, and a management operation that is not held waits at
       most two cycles.
     - ``make model`` (management loses at most three grants in a row; a
       copy with management in the round robin shows the three-cycle
       event wait), ``random``, ``workload``
   * - DR16
     - With a two-phase toggle crossing, a reset of one domain alone clears
       its toggle while the other side holds the old value, and the other
       side sees a false epoch.
     - high
     - The crossing is four-phase, and a request counts only on its rising
       edge while the core side is armed.
     - ``ts_reset`` (each reset alone and both together in each cycle of a
       handshake)
   * - DR17
     - A core reset clears the software request, but the ``ts_clk`` side
       still sees it for four edges and can raise a request up to 16.9 ns
       after the assertion. After an 8-cycle reset the core side is already
       armed when that request arrives, and a write of snapshot_enable right
       after the reset turns it into a cut.
     - medium
     - The minimum length of ``core_rst_n`` is 24 cycles, so the core side
       is still unarmed when such a request arrives. Carrying the source of
       the request with it would allow a shorter reset.
     - ``ts_reset`` (core reset in each cycle of a TICK's handshake),
       ``core_reset``
   * - DR18
     - If the request synchronizer is reset, the core side comes out of
       reset seeing a low request, arms on that reset value, and three
       cycles later takes a request that was already high as a new tick.
     - medium
     - Neither the request nor the acknowledge synchronizer is reset. Each
       samples through the reset and shows the true state at release.
     - ``ts_reset``
   * - DR19
     - The middle band cannot hold the twelve bank and store macros. With
       pins toward logic they need six channels of at least 14 um, 217.8 um
       of the 254 um width, before the lanes, crossbar, formatter,
       management and the banks' own logic.
     - medium
     - The snapshot stores move to the south band, under their banks.
     - channel check in ``flow/floorplan.tcl``, ``make place``
   * - DR20
     - The minimum input delay is zero, so about 670 ``core_clk`` input bits
       need a path longer than the clock insertion delay at FF. The hold
       buffers are not in the cell estimate.
     - low
     - Input flops sit at their pins on short clock branches. The buffers
       are counted in the first synthesis and placement.
     - FF hold in sign-off timing
   * - DR21
     - A copy slot is free for a grant only in the cycle after its packet
       word is written, so two sweep slots leave the writer idle one cycle
       in five, and an idle bank's last store write comes 323 cycles after
       the cut instead of about 260.
     - low
     - None. The cut to header bound is set by a busy bank, and freeing the
       slot a cycle earlier would put a path from the writer into the grant.
     - ``snapshot`` (idle bank across a cut), ``idle``
   * - DR22
     - A link-status group's clock gate must open in the cycle a pulse
       arrives. The OR of 96 pulses has 377 ps from the north pins, less the
       gate's earlier clock, and a gate at the root adds the wire across the
       block.
     - medium
     - The pulses are registered on the ungated clock first, and the gate
       enable comes from those registers. This costs 384 flops clocked at
       idle, which the idle run measures.
     - SS functional STA, ``idle``
   * - DR23
     - With a cache of two entries, the grants X, X, read-clear Y, Y, X make
       the last X miss the result of the second X, whose write lands on the
       edge of its macro read, because two results of Y have pushed it out.
     - high
     - ``PENDING_ENTRIES`` is at least 3. The RTL compares in the read
       stage against the add stage, the write stage and one history
       register, which covers the three operations granted before a read,
       and sets ``PENDING_ENTRIES`` = 3.
     - ``make model`` (fails at 2 entries), ``random`` and ``clear``
       (back-to-back updates of one counter). No bench run repeats the
       X, A, B, X pattern as a directed case yet.
   * - DR24
     - A clear-all granted in the cycle after a management read would leave
       the read computing after the invalidation without its forwarding, so
       it would return a wrong value.
     - medium
     - Management runs one request at a time, so its grants in a bank are at
       least 6 cycles apart. The bank RTL also registers a read's value in
       its read stage, before the clear takes effect. The bank has no
       assertion for it.
     - ``make model``, ``clear``
   * - DR25
     - The sweeper ranks below management. If management could be granted
       in a bank again within three cycles, back-to-back management
       operations on an idle bank would take every cycle, no event run
       would force a sweep, and the copy would never end.
     - medium
     - Management is granted in a bank at most once in any four cycles. As
       built it sends one request at a time, so grants are at least 6
       cycles apart.
     - ``make model`` (the sweeper loses at most eight grants in a row with
       management returning after four cycles), ``random``
   * - DR26
     - A ``ts_epoch`` pulse taken while the core is in reset holds the
       crossing busy until about 11 ``ts_clk`` cycles after the release,
       because the core side held its acknowledge low in reset. A pulse
       sampled at ``ts_clk`` edges 2 to 8 after the release is lost,
       although it comes more than 12 cycles after the first.
     - high
     - The acknowledge follows the request through a core reset too. Only
       the arming is reset.
     - ``core_reset`` (pulses in a 230-cycle and a 24-cycle core reset and
       with both resets, the next pulse swept over the edges after the
       release)
   * - DR27
     - One bank gets events in cycles 3k and 3k+1, and management reads and
       read-clears its counters as fast as it can. No run of three event
       grants forms, management takes the free cycles ahead of the sweeper,
       and an event on a copied entry holds a slot into the next free
       cycle. Headers reach the port 923 to 959 cycles after the cut, and
       ticks 1,800 cycles apart become overruns.
     - high
     - Management grants count in the run that earns the forced grant, and
       the sweeper counts a slot returned in the read stage as free.
     - ``overflow`` (five ticks across such a load, every header within
       773 cycles)
   * - DR28
     - With the slot credit of DR27 given to read-clears as well, a
       read-clear and a forced sweep start four copies in four cycles, and
       under the traffic rule an event then waits three cycles and a
       management read four.
     - high
     - Read-clears keep the plain slot count.
     - ``make bank_wait_check`` (bounded, 36 cycles, fails with the credit
       given back), ``bench_assertions`` (wait assertions in the runs that
       keep the rule)
   * - DR29
     - Events copy the top entries of a bank while forced sweeps take the
       bottom ones. The sweeper then steps over about 60 copied entries one
       a cycle after its last sweep, and the header reaches the port at
       C+828.
     - high
     - The sweeper moves straight to the next entry above it that is not
       copied.
     - ``overflow`` (events that copy the top entries during an overdue
       copy)
   * - DR30
     - The quiet bound of 328 cycles does not hold when management reads
       or read-clears counters during the copy (headers up to 357 cycles
       after the cut), since management takes free cycles ahead of the
       sweeper.
     - low
     - The bound is stated for a copy with neither events nor counter
       requests.
     - every bench run (the model applies the quiet bound only to such
       copies)
