Epoch pulse after a core reset, and the bank copy under load
=============================================================

Two failing cases at the ports showed faults in RTL that had already been
laid out and signed off. Both lie in the base revision, so both
revisions carry the fixes, and every database is built again.

Failing cases
-------------

Epoch pulse after a core release
   A ``ts_epoch`` pulse about 30 cycles into a 230-cycle core reset, then
   CONTROL set at the first ingress beat and a second pulse at the fifth
   ``ts_clk`` edge after the release, about 48 ``ts_clk`` cycles after the
   first. No cut followed, and EPOCH_COUNT and OVERRUN_COUNT stayed 0. The
   core side held its acknowledge low for the whole reset, so the request
   raised by the first pulse stayed high until the release and its
   handshake ran only then. The ``ts_clk`` side was idle again about 11
   cycles after the release, and a pulse in between was lost.

Loaded bank
   One bank got events in cycles 3k and 3k+1 while management sent reads
   and read-clears of its counters as fast as the ingress took them, and five
   ticks came 1,800 cycles apart. Headers reached the port 923 to 959
   cycles after their cuts, and two of the five ticks were overruns. No run
   of three event grants formed, so the overdue sweeper never got a forced
   grant, management took the free cycles ahead of it, and an event on a
   copied entry held a copy slot into the next free cycle, so the sweeper
   found three free slots only in every second one.

First fix and its review (e0a304c)
----------------------------------

The acknowledge now follows the request through a core reset, and only the
arming is reset. In the bank, management grants count in the run that
earns the forced grant (``busy_run``), and sweeps and read-clears count a
slot that the read stage returns in the same cycle as free.

A second reading of the change worked cases through the bank with a
bank-level harness, a search over periodic and random loads and a bounded
model check (none kept in the project), and found three faults:

* Read-clears with the slot credit: a read-clear and a forced sweep
  started four copies in four cycles, and under the traffic rule an event
  then waited three cycles (parent: one) and a management read four
  (parent: none).
* A legal load without management, events copying the top entries while
  forced sweeps took the bottom ones, put the header at C+828, before and
  after the fix. The last store write was at C+764, but the sweeper then
  stepped over about 60 copied entries one a cycle.
* The specification's arguments for both bounds had gaps (three event
  grants in a row do occur under the rule after a slot stall).

The same reading found no fault in the timestamp change, with core resets
of 24 to 54 cycles at any phase, each reset alone and both together,
pulses 12 or more ``ts_clk`` cycles apart and a TICK cut by a core reset.
The parent lost pulses in each of those runs.

Second fix (9599827)
--------------------

Read-clears keep the plain slot count, and the sweeper moves straight to
the next entry above it that is neither copied nor being copied in the
read stage. ``OVERDUE_AGE`` names the copy age at which the sweeper is
overdue (255, as before), so that a bounded check can reach an overdue copy.

.. list-table::
   :header-rows: 1

   * - Case
     - before (0ed28ba)
     - e0a304c
     - 9599827
   * - ``core_reset`` run, pulses around a core reset
     - fails, 22 mismatches (pulses at edges 3 to 8 lost)
     - passes
     - passes
   * - ``overflow`` run, loaded bank across five ticks
     - fails (headers 923 to 936 cycles after the cut, 3 cuts of 5)
     - passes
     - passes (393 cycles at worst)
   * - ``overflow`` run, events copy the top entries of a bank during an
       overdue copy
     - not run
     - fails (header 806 cycles after the cut)
     - passes (746 cycles)
   * - bank harness, top entries copied by events
     - header C+828
     - C+828
     - C+768
   * - bank harness, periodic event patterns of period 4 to 9
     - not run
     - C+828 at worst
     - C+768 at worst (9,828 patterns)
   * - bank harness, two events in three cycles with management
     - C+1,130 to C+1,152
     - C+543 to C+547
     - C+393 to C+402
   * - bank harness, random loads under the rule (20,000 draws)
     - not run
     - event wait 2, read wait 2 (random); 3 and 4 in directed cases
     - event wait 2, read wait 2; directed cases 1 and 0
   * - ``make bank_wait_check`` (36 cycles from reset)
     - not run
     - fails at step 23 (an event waits three cycles)
     - passes, and the cover run reaches a forced sweep and both two-cycle
       waits

The bank harness figures are the last store write plus the four cycles to
the port, except where the header is named, and come from a harness that
is not in the project.

Other checks at 9599827: every bench run with the assertions passes
(``make bench_assertions``, 12 of 12; 17.2 s for the twelve runs without
them), the four-state run and the copy-slot
proof pass, and ``make model`` passes (``bank_ops.m`` 4,826,304 states in
112 s, ``bank_pipe.m`` 10,940,648 states in 204 s, with the pipeline model's
forced grant counting management grants). The bench's new wait assertions
are each seen to fail once on a patched copy of the RTL
(``make test_bank_waits``), and ``make test_bank_wait_check`` sees the
bounded check fail with the read-clear credit given back. The bounded
check also passed at 48 cycles (about 8 min, not the committed depth).

Layout
------

Every database is built again from the changed RTL. The release run
(``make signoff THREADS=12`` in a clean clone) started from e0a304c and was
stopped in its global route when the second fix came. It started again
from 9599827 with an empty build folder and was stopped at the clock tree,
because its floorplan sized the core from the new cell area: the die came
out 260.28 by 131.22 um, 34,154 um2 against the specification's limit of
33,460 um2. The floorplan now builds the outline fixed at RTL freeze
(commit 16c5b20), and the floorplan check holds the die to it. The
starting utilization is then 47.6% (46.6% at freeze), which is listed as a
miss in ``signoff/pending``. A bank synthesized alone (flow's synthesis
script) gives 1,195.9 um2 before the fixes, 1,206.1 um2 at e0a304c and
1,256.2 um2 at 9599827, so most of the growth is the search for the next
uncopied entry. A two-level search (16 groups of 8 entries) gave
1,249.6 um2 and was not taken.

The third start, from 16c5b20, reached the detailed route:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - synthesis
     - 210
     -
   * - floorplan, scan stitching
     - 30, 83
     - core 255.42 x 127.71 um, utilization 47.6% with taps
   * - placement
     - 818
     -
   * - clock tree
     - 1,048
     - setup -2.6 ps at SS, hold -3.7 ps at FF, 66,174 cells
   * - global route and repair
     - 2,430
     - setup -33.4 ps at SS (TNS -680.0 ps), hold -26.7 ps at FF and
       -22.6 ps at SS, 67,801 cells, utilization 52.2%

The earlier release run at 849418c read -14.3 ps at the same point. The worst
path now starts at ``u_bank0.read_entry``, goes through the copied-map
lookup of the slot that the read stage returns, the sweeper's slot check,
the forced grant and management's ``op_ready``, and ends at
``u_status.sticky[1]``, with the bank's gated clock 197 ps later than the
status register's. That path is new with the sweeper's slot credit. The
detailed route was running when this record was written, and the
repair, touch-up, leaf split, flavour swaps, both ECO levels, the sign-off
runs, the level checks and the hand-off have not run on the changed RTL.
The ECO levels' frozen except lists name cells of the old layout and will
need the new layout's names.
