Function checks of the RTL
==========================

The sign-off command's function checks were run on the RTL and the
twelve-run bench, coverage and goals on commit bdfbc6e and mutants on
fa020c8, whose bench differs only in the start values fixed below. Each
check ran in a folder of its own.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figures
   * - bench
     - pass, 12 runs in about 5.6 s
     - events_per_kcycle 2000, samples_per_kcycle 2000
   * - mutants
     - pass
     - 28 of 30 caught over all modules, 19 of 20 in control logic
   * - coverage
     - pass
     - lines 99.4% (702 of 706), branches 99.1% (349 of 352)
   * - goals
     - pass
     - both throughput goals at 2000, the locked minimum

The first mutant run on commit c86aba6 (eleven runs) left five survivors.
Two of them led to better tests. A reset synchronizer whose test bypass
ignores the port is now caught by the run ``test_mode``, which resets each
domain in mid-traffic with ``test_mode`` high. A histogram that forwards a
read-clear's old value to the next sample of the same word is now caught
by ``clear``, which grants the read-clear in the one free cycle between
samples.

Three survivors stay, because nothing at the ports can show them:

* ``test_mode`` stuck at 0 on the SE pin of one histogram clock gate. The
  functional enable already covers every cycle in which the unit's
  outputs can change.
* The packet macro's read enable of one bank stuck at 1. The extra reads
  come only in cycles with no operation, and their data reaches no
  register that is used.
* The copy slot's packet value loaded on every add-stage operation. The
  load then lands on a free slot, which the next real copy overwrites
  before it is read.

The lines and branches not covered are the egress path that holds a
response while the export packet is stalled (``tlm_egress.sv`` lines 86 and
87), one management branch (``tlm_mgmt.sv`` lines 162 and 163) and the
saturation of a bank's overflow count (``tlm_counter_bank.sv`` line 523),
which needs over 4 x 10^9 lost events.

The bench also passes from all-ones and from three random starts of every
flop and variable (Verilator with ``--x-initial unique``). The first such
runs failed because the bench read a planned lane step from its
associative array before checking that it existed, which created the entry
with a random default. Not run: the gate-level simulation of the
synthesized and final netlists.

Bench assertions
----------------

The three survivors above and two gaps of the bench are now covered by
assertions in ``tb/mesite_tlm_assertions.sv``, which the bench does not
instantiate. The file binds its checkers into the design, so sign-off takes
it only as an extra bench (``[[extra_bench]]`` with the run ``test_mode``),
which counts for coverage and mutants but not for the bench check itself.
Its own design check rejects a bench that binds into the design. ``make
bench_assertions`` (``scripts/bench_checks.mk``) runs all twelve runs with
the assertions on the RTL.

Two of the checkers bind into kit cells and macro models, whose instances
keep their names in the flattened designs that the mutant runs simulate.
The others bind into the RTL units and see their stage registers. They stay
idle on flattened designs and netlists.

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - assertion
     - checks
     - fails on
   * - ``gate_open_in_test_mode``
     - every clock gate passes every clock edge while ``test_mode`` is high
     - histogram gate with its test pin at 0 (``make test_gate_test_mode``),
       the surviving mutant on ``u_hist3``
   * - ``bank_macros_read_together``
     - the byte and packet macros of a bank have the same read enable at
       every edge of the bank clock
     - packet read enable at 1 (``make test_bank_read_enable``), the
       surviving mutant on ``u_bank0``
   * - ``macro_read_only_with_read``
     - no macro read enable is high in a clocked cycle without a read: a
       granted bank operation other than a clear-all, a histogram sample or
       management read, a link-status slot with counts or a management
       operation after the first rotation, a store write or export read
     - the same case, on the RTL
   * - ``gate_enable_is_work``
     - in ``func`` each unit gate's enable equals the unit's work, listed
       below
     - management gate that also opens on ``mgmt_in_tvalid``
       (``make test_gate_work``)
   * - ``no_read_clear_with_old_event``
     - no read-clear is granted after the bank's cut cycle while an
       old-epoch event of that bank is in a lane register or in one of its
       queues (head or tail)
     - read-clear hold removed (``make test_read_clear_hold``)

With the extra bench, the mutant check on the draw above catches 30 of 30
mutants over all modules and 19 of 20 in control logic (412 s, three
threads). Both survivors on a clock gate's test pin and on a packet read
enable are caught by the run ``test_mode`` of the extra bench. The
design's own bench alone, which is what counts at a release, still
catches 28 of 30 and 19 of 20. ``make bench_assertions`` passes all twelve
runs. The sign-off bench check also passed them with the assertions among
the bench's own files, which its design check then rejects, and the
design check passes with the extra bench.

The work of each unit is taken from the specification and the unit's
stage registers:

* bank: reset, a queue head, a management operation offered, the cut, an
  overflow to count, an operation in the read, add or write stage, or a
  copy still pending
* histogram: reset, a sample or management operation offered, or an
  operation in the lookup, add or write stage
* link-status group: reset, a registered pulse, a management operation
  offered, the first rotation, the 48 cycles after the last pulse, or a
  flush in the add or write stage
* snapshot store: reset, a write, an export read, or read data to register
* export formatter: reset, a tick, a response offered, a state other than
  idle, or a beat on the egress
* management: reset, an ingress beat held, a state other than header, a
  response queued, or ``mgmt_in_tready`` low
* time-of-day hold: an epoch or software tick being captured

For the RTL as it stands these lists repeat the gate enables term by term,
so ``gate_enable_is_work`` guards against a later change of an enable
rather than finding a fault now.

The read-clear hold after the cut turned out to be held twice in the bank.
The request waits for the sweeper's start condition, and old-epoch heads
win the arbitration in any case. Removing only the first (the Murphi
model's broken rule) leaves every run passing with the assertion on,
because from C+2 on an old-epoch event of the bank can only be a queue
head. The failing case therefore removes both. The assertion allows a
read-clear in the bank's cut cycle, which counts as before the cut.

Copy slot mutant
----------------

The third survivor loads the packet word into the slot under the push
pointer in every clocked cycle, not only with a copy in the add stage. It
is equivalent, so no assertion can catch it at the ports:

* a slot is read only as the packet word at the pop pointer, and only
  after a copy has been pushed into it
* the load hits a slot that holds a waiting word only when all four slots
  are queued, and then push and pop point at the same slot
* with four slots queued there is no copy in the add stage, so that cycle
  writes the packet word, which the store takes before the load lands

The second and third points rest on the slot count. ``make
copy_slot_proof`` proves by k-induction (SymbiYosys, smtbmc with z3) on
``tlm_counter_bank`` alone that the slot count equals the read-stage
reservations plus the add-stage copy plus the queued words, that it never
exceeds four, and that a full queue pops and takes no push. The gate is
modelled as always open, which only adds states, and the macro data is
left free. ``make test_copy_slot_proof`` shows the proof failing
(``slots_bounded``, step 7) when events ignore a full set of slots.

Four-state qualifiers
---------------------

Icarus takes an unknown ``if`` condition as false, so a valid bit that
missed its reset can hide behind an ``if`` and the four-state run still
passes. ``tests/fourstate_tb.sv`` now checks every reset valid bit,
pointer, state register and counter of the units directly, from the
release of ``core_rst_n`` on. With the histogram's word valid bits
unreset, the earlier bench still printed ``FOURSTATE PASS``, and the new
check fails at the first edge after release (``make
test_fourstate_qualifiers``).
