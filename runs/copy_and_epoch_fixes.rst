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
status register's. That path is new with the sweeper's slot credit. Its
logic, clock-to-output included, takes 679.9 ps of the 888.9 ps period; the
miss comes from the launch clock (699.2 ps) against the capture clock
(502.2 ps) as the global route's estimates time them, while the clock tree
stage read the registers' arrivals at SS between 461.2 and 552.0 ps. The
RTL was therefore left as it is, and the run went on to the detailed
route, whose extraction times the clock tree as built, and to the repair,
whose clock edits balance it.

The detailed route (``make signoff THREADS=12`` continued from the saved
``6_grt`` in the same clone) took 11,976 s at a peak of 40.1 GB: passes of
39, 61, 43 and 28 min, then 4, 1 and 15 min (24,047, 3,436, 2,407, 90, 9, 8
and 0 markers). The flow's final report on ``7_route`` with its extraction
(``reports/7_route_final.txt``) reads setup -45.1 ps at SS (TNS -735.6 ps)
and +206.6 ps at FF, hold -23.8 ps at FF and -7.8 ps at SS. The worst setup
path is no longer the one above: it runs from ``u_crossbar.head_valid[12]``
through a hold buffer (103.3 ps), the bank's arbitration and the grant
entry select to ``u_bank3``'s SRAM read address, with launch and capture
clocks 16.4 ps apart. The worst hold paths end at
``u_bank0.read_bytes[8]`` and ``[0]``. The SRAM timing in these figures
rests on the typical-only SRAM model, so they are estimates for the SRAM
pins.

The repair stage (``flow/eco.tcl``) then stopped after 260 s, before its
first timing step: the chain shortening and the delay-buffer skip had both
changed ``delaynet_8_core_clk``, so its list of changed nets held 31 names
for the 30 nets cut from the extraction, and the guard that every changed
net was cut failed although all 30 were. The list is now made unique
(commit c2e92e4), as the second reading of the extraction already did, and
the run went on from ``7_route``.

The repair's clock edits on this route
--------------------------------------

The repair's report (``reports/8_eco.txt``) reads the core_clk arrivals
at SS from the routed extraction and then from its own estimates of the
changed nets:

.. list-table::
   :header-rows: 1

   * - step
     - registers at SS (ps)
     - spread (ps)
   * - as routed
     - 474.3 to 614.1
     - 139.8
   * - 41 new leaf buffers, 17 delay buffers removed
     - 457.8 to 612.8
     - 155.0
   * - 0 delay buffers inserted, 18 SRAM clock buffers moved up
     - 457.8 to 610.0
     - 152.2

The earlier release run's repair went from 128.8 to 70.6 ps in the same
steps (runs/release.rst). Its timing repair then met setup (+4.9 ps at
SS) and hold (+8.0 ps at FF, +6.4 ps at SS) on its estimates, with 296
cells added and 99 resized. With the spread at 152 ps, the own clock
check's 80 ps limit and the sign-off's port-register window cannot be met
from this repair, whatever its routed timing reads.

A probe in a scratch folder (own script, not committed) read each
register's arrival at SS on ``7_route`` with its extraction, grouped by
the clock gate nearest above it, and compared the groups with the tree
stage's own estimates (a repeat of the tree stage in a scratch folder at
3 threads, which gave the same spread figures as the run's):

.. list-table::
   :header-rows: 1

   * - registers
     - count
     - mean at the tree stage (estimate, ps)
     - routed mean (min to max, ps)
   * - ungated
     - 656
     - 507.6
     - 491.0 (474.3 to 518.0)
   * - ``u_bank0``
     - 764
     - 513.0
     - 593.8 (578.6 to 605.6)
   * - ``u_bank1``
     - 764
     - 511.6
     - 523.5 (507.4 to 548.1)
   * - ``u_bank2``
     - 764
     - 510.0
     - 541.3 (481.8 to 566.3)
   * - ``u_bank3``
     - 764
     - 519.4
     - 562.3 (536.0 to 613.8)
   * - ``u_export``
     - 107
     - 522.2
     - 565.7 (557.2 to 614.1)
   * - ``u_mgmt``
     - 44
     - 517.8
     - 529.7 (524.0 to 536.1)

The tree stage balanced the gates' means to within 12 ps of the ungated
mean on its estimates; routed, the bank trees came 12 to 81 ps later than
estimated and the ungated registers 17 ps earlier. The repair's clock
edits judge gates against the ungated registers' mean (489.1 ps here):
they take delay buffers out of chains after a late gate and skip the tree
builder's delay buffers above it, but leave a late gate alone when it has
no chain. ``u_bank0``'s registers hang from the root through two of the
tree builder's delay buffers, a leaf buffer, the gate (an ICGx1 taking
98 ps at SS) and four buffer levels; the repair skipped one of the delay
buffers (35 ps), which still leaves the bank about 70 ps after the target.
Inside ``u_bank2`` and ``u_bank3`` the branches below the gate spread by
42 ps (one register of ``u_bank2`` on a branch buffer at 481.8 ps aside)
and 78 ps, which no edit at the gate can mend.

A trial of a stronger gate cell for the late gates (ICGx3 for 26 gates
whose own registers were over 20 ps after the target, in the scratch copy
of the tree stage) moved their estimated means by 2 to 3 ps and left the
spread at 90.8 ps, so it was not taken further. The tree stage itself
already reads 90.8 ps at SS over the registers with the gated branches
balanced (461.2 to 552.0 ps), against 59.9 ps after the tree stage of the
run recorded under "Gate enables from registers" in runs/clock_tree.rst,
on an earlier RTL and placement.

The same probe timed ``7_route`` once on placement estimates of every
net (clock wires at the M5 RC, as the tree stage does) and once on the
extraction. The estimates reproduce the tree stage's figures (461.2 to
552.0 ps), so the global-route repair did not change the tree. Clock
wires at the M4 or M6 RC instead shift every group by about the same
amount (spreads of 95.3 and 85.0 ps), while the extraction shifts the
groups by -17 to +81 ps; no single wire RC at the tree stage would have
foreseen it. Stage by stage on the path to ``u_bank0.read_bytes[0]``
(estimate against extraction at SS): the leaf buffer
``clkbuf_leaf_11_core_clk`` that drives the bank's gate stands about
40 um away from both its driver and the gate, and the input of the gate
arrives at 330.7 ps against 284.3 estimated; the gate (ICGx1) then takes
97.9 ps against 78.8, and the bank's own tree adds the rest, for 605.4 ps
at the register against 523.9.

Walking up from that gate, as the repair's SRAM clock edit walks up from
an SRAM's buffer, the output of ``delaybuf_75_core_clk`` (113 ps earlier
than the leaf buffer's output, about 20 um from the gate) would put the
bank's mean about 8 ps before the target on the extracted arrivals; that
edit does not exist for gates yet. Even with every gate's mean at the
target, the branches inside ``u_bank2`` and ``u_bank3`` would keep the
spread above 80 ps, so the repair also needs an edit below the gates
(late leaf buffers driven from higher up, early ones given delay). Both
are to be tried as plan runs on ``7_route`` (``ECO_PLAN_ONLY``), which
stop before placement and list each sink's arrival, before the repair is
routed again.

The repair as it stood then finished in the release run (3,668 s, 39.4 GB
peak; detailed route 3,424, 211, 137, 8 and 0 markers), and its final
report on the routed ``8_eco`` (``reports/8_eco_final.txt``) read setup
-42.9 ps at SS, hold -1.9 ps at FF and -20.3 ps at SS; the touch-up's
first report read the core_clk registers at SS from 479.6 to 602.0 ps
(122.4 ps). The run was stopped in the touch-up, since nothing after it
could mend that spread.

Late gates driven from higher up
--------------------------------

The repair now has the edit for gates (``eco_promote_late_gates`` in
``flow/eco_clock.tcl``): after the chain and delay-buffer edits, a
top-level gate whose registers' mean is 15 ps or more after the target is
driven from the buffer output higher up its chain that brings the mean
nearest the target, among drivers within 40 um of the gate; a buffer left
driving nothing is removed. A plan run on this route's ``7_route``
(``ECO_PLAN_ONLY=1``, 3 threads, scratch build folder, 736 s, 3.4 GB)
with the edit:

.. list-table::
   :header-rows: 1

   * - step
     - registers at SS (ps)
     - spread (ps)
   * - as routed
     - 474.3 to 614.1
     - 139.8
   * - 41 new leaf buffers, 17 delay buffers removed
     - 457.8 to 612.8
     - 155.0
   * - 9 late gates driven from higher up (3 buffers removed)
     - 444.4 to 542.1
     - 97.8
   * - 8 delay buffers inserted, 13 SRAM clock buffers moved up
     - 444.4 to 542.1
     - 97.8
   * - timing repair (355 cells added, 62 resized)
     - setup +10.0 ps at SS, hold +8.0 ps at FF and +10.2 ps at SS
     -

The four banks moved 33 to 74 ps earlier, each expected within 10 ps of
the target. These are the repair's own figures, with the changed nets
estimated from the placement; the SRAM figures rest on the typical-only
SRAM model and are estimates. Of the 10,944 registers, 22 arrive before
460 ps and 10 after 540 ps; the earliest are ``u_bank3``'s pins that the
leaf split gave buffers of their own (444.4 to 445.0 ps, the latest pins
as routed), and the latest are other ``u_bank3`` registers (542.1 ps), so
the spread left is inside ``u_bank3``. The repair with this edit has not
been placed, routed or extracted yet.

A second plan run (same folder, 6 threads) added the same walk for leaf
buffers after the gate edit: a leaf buffer whose registers' mean was
25 ps or more after the target was driven from higher up, within 40 um.
It moved 55 leaf buffers, most of them the two leaves of small gated
trees (``clkbuf_1_*__52291_`` and the like, expected 20 to 23 ps late
still) whose root buffer it then removed, and the estimated spread rose
from 97.8 to 127.1 ps (425.9 to 553.0 ps). The run was stopped there and
the edit was not kept; the spread inside ``u_bank3`` is still open.

A third plan run made the leaf edit stricter: a move was made only if
it was expected to land within 10 ps of the target and left no buffer
idle. It moved 17 leaf buffers, three of them in ``u_bank2`` and
``u_bank3`` onto their trees' first net, and gave the same 127.1 ps
(425.9 to 553.0 ps). So the loss comes from loading the banks' first
nets, not from the small trees. That edit was not kept either.

A new build machine, and the tree balanced on the global routes
----------------------------------------------------------------

The build folder of the runs above was gone at the next start, so the
release run began again from an empty build folder on a clean clone of
dae964c (``make signoff THREADS=12``). It repeated the earlier figures
exactly at the fixed thread counts: the tree stage read 90.8 ps of register
spread at SS, setup -2.6 ps and hold -3.7 ps at FF; the global route and
its repair read setup -33.4 ps, hold -26.7 ps at FF and -22.6 ps at SS;
the detailed route gave the same marker counts pass by pass (24,047 to 0)
and the same final report (setup -45.1 ps, hold -23.8 ps at FF). Stage
times on this machine: synthesis 82 s, floorplan 15 s, scan 52 s,
placement 618 s, clock tree 704 s, global route 1,951 s, detailed route
6,239 s at 12 threads (38.9 GB peak), about half the earlier times.

A probe of that ``6_grt`` (own script in a scratch folder, not committed)
timed the registers at SS by group, once on placement estimates with the
clock wires at the M5 RC, as the tree stage times them, and once on the
global routes:

.. list-table::
   :header-rows: 1

   * - registers
     - placement estimate, mean (ps)
     - global routes, mean (min to max, ps)
     - routed and extracted, mean (earlier table, ps)
   * - ungated outside the units
     - 511.6
     - 528.6 (513.9 to 539.7)
     - 491.0 (all ungated)
   * - ``u_bank0``
     - 512.4
     - 647.4 (635.5 to 660.8)
     - 593.8
   * - ``u_bank1``
     - 511.7
     - 568.8 (553.1 to 596.2)
     - 523.5
   * - ``u_bank2``
     - 509.6
     - 595.9 (535.6 to 627.3)
     - 541.3
   * - ``u_bank3``
     - 518.7
     - 622.1 (600.2 to 671.8)
     - 562.3
   * - ``u_export``
     - 517.6
     - 618.4 (597.9 to 661.0)
     - 565.7

The global routes foresee the routed tree: every group lands 7 to 10%
earlier once extracted, in the same order, while the placement estimates
that the tree stage balances on do not show the gated branches' lag at
all. The global-route stage (``flow/grt.tcl``, commit fcc820c) now runs
the repair's clock edits on the global routes before ``repair_design``,
each edit legalized, routed incrementally and timed before the next. The
shared edits gained three things on the way: delay buffers are put in by
direct database edits (the resizer's ``insert_buffer`` stops with EST-0104
in this parasitics state), registers that the tree builder hung on a
branch net get their delay buffers in front of their own clock pin, and a
chain's last delay buffer may go when it drives only the root buffer of
the branch. After the edits every net is estimated from the placement and
then from the global routes, since the resizer otherwise stops on the
nets the edits marked (EST-0104). The release run's global-route stage
with these edits (``reports/6_grt.txt``, 919 s at 8 threads):

.. list-table::
   :header-rows: 1

   * - step
     - core_clk sinks at SS on the global routes (ps)
     - spread (ps)
   * - as globally routed
     - 506.4 to 673.0
     - 166.7
   * - 49 new leaf buffers for pins over 50 ps of slew
     - 508.7 to 673.0
     - 164.3
   * - 42 chain buffers and 9 tree delay buffers removed
     - 495.1 to 629.5
     - 134.5
   * - 8 top-level and 94 second-level late gates driven from higher up
     - 469.7 to 581.8
     - 112.1
   * - 13 delay buffers after early gates
     - 469.7 to 581.8
     - 112.1
   * - 42 delay buffers in front of early leaves and lone registers
     - 512.9 to 581.5
     - 68.6
   * - 10 SRAM clock buffers moved up
     - 512.9 to 581.5
     - 68.6

Before the timing repair, setup went from -249.9 to -199.6 ps and hold
from -71.3 to -39.8 ps at FF and from -95.0 to -49.9 ps at SS. After the
repair and fill: setup -1.4 ps at SS (TNS -2.2 ps), hold +5.3 ps at FF and
+10.1 ps at SS, 67,274 cells with 6,836 HB delay cells, utilization 52.0%;
the global-route stage before this change read setup -33.4 ps, hold
-26.7 ps, 67,801 cells with 7,212 HB cells and 52.2%. The SRAM figures
rest on the typical-only SRAM model and are estimates.

The latest sinks left are ``u_bank3`` registers on the leaves of one
branch buffer (``clkbuf_2_2_0_u_bank3.gclk_regs``, 15 leaves over about
97 um), whose inputs see about 190 ps of slew, so those leaves take about
130 ps against about 55 ps for the bank's other leaves. A trial that also
gave buffer inputs inside the tree over 90 ps of slew leaves of their own
made the spread worse (182.2 ps, since the new buffers load the nets above
them) and was dropped.

Two edits were tried in plan runs of the post-route repair on the old
``7_route`` (copied to a scratch folder before the new global route
overwrote the build). Delaying early leaves there, with the changed nets
estimated from the placement and the rest extracted, took the spread from
97.8 to 98.9 ps and moved the latest registers from 542.1 to 576.1 ps, so
the repair does not use that edit; the global-route stage does.

The post-route repair as committed (without the leaf edit, with the shared
edits' changes) then ran as a plan run on the old ``7_route`` (3 threads,
scratch folder, about 8 min): 41 new leaf buffers, 49 delay buffers
removed, 10 late gates driven from higher up, 12 delay buffers inserted
and 12 SRAM clock buffers moved up gave the same estimated spread as the
earlier plan run, 97.8 ps (444.4 to 542.1 ps); after its timing repair
(387 cells added, 59 resized) setup +10.0 ps at SS and hold +7.1 ps at FF
and +10.2 ps at SS. The plan run with the leaf edit had stopped after its
hold repair on a Tcl error ("extra characters after close-quote") whose
source was not found; without the edit it did not recur.

The detailed route of the balanced tree (``make signoff THREADS=12``
continued at b693506 from the new ``6_grt``) ran its passes with 23,356,
3,123, 2,222, 73, 26, 25 and 25 markers (after the sixth: 7 metal
spacing on M3, 9 shorts on M2, V2 and M3, and 9 end-of-line keep-outs on
M2), against 90, 9, 8 and 0 on the earlier tree from the third pass on. In its seventh pass, the
first of the stubborn-tiles passes, memory rose from about 35 to 49.0 GB,
and the router was killed for memory after 6,497 s at 12 threads on this
47 GB machine; nothing else of the project was running then. The
markers' places were not written: the report was written only every tenth
pass. Each router thread holds one worker's region, which the
stubborn-tiles passes make larger, so every stage with a detailed route
now runs at 8 threads (``ROUTE_THREADS`` in the Makefile), and the route
writes its markers after every pass (``-drc_report_iter_step 1``). The
route has not been run at 8 threads yet; the cause of the 25 markers is
not known.

The route at 8 threads (``make signoff THREADS=12`` at 5fe1ade, going on
from the same ``6_grt``) was started late and stopped after its first
pass: 1,984 s, 15,909 markers, 33.2 GB, against 1,265 s, 16,445 markers
and 33.3 GB for the first pass at 12 threads. The fewer threads do not
lower the memory of that pass; whether they keep the stubborn-tiles
passes under the machine's memory is not known yet.

The route at 8 threads then ran to the end (``make signoff THREADS=12``
at 84df615, going on from the same ``6_grt``): 10,302 s, peak 48.9 GB of
resident memory on this 47 GB machine, which a 24 GB swap file set up on
the machine (not part of the project) carried; about 1.6 GB of it was
used. Its passes gave the same marker counts as the route at 12 threads,
23,356, 3,123, 2,222, 73, 26, 25 and 25, and the seventh pass, the first
of the stubborn-tiles passes, cleared the last 25 (0 markers; 0 antenna
violations). The pass times were 31, 46, 32 and 25 min for the first
four, under a minute for the next three and 27 min for the seventh,
whose memory rose from about 35 to 47.8 GB as at 12 threads. The 15,909
markers given above for the first pass at 8 threads was the count the
router printed at 100% of that pass, before its closing count of 23,356.
So the thread count changed neither the markers nor the memory of this
route, only its time. The places of the 25 markers after the sixth pass
(written this time) were single spots spread over the core: 7 metal
spacings on M3, each between a signal wire and a VDD or VSS shape, 8
shorts on M2 and M3 (four of them around one spot at x 60.9 um, y 115.7
um), 9 end-of-line keep-outs on M2 at three spots, and one cut short on V2.

The post-route repair then stopped at once (86 s): the global-route
stage's leaf splits had taken the names ``clock_split_N`` and
``clock_split_N_net``, the repair's own split of the same procedure
begins again at N = 0, and the database refused its first new net
("invalid command name NULL" on that net). The repair now renames the
global-route stage's 49 split buffers and 49 nets ``grt_clock_split_N``,
in the database and in a copy of the routed extraction's name map that
all its extraction reads use (932ec71). With that, on this route: as
routed, before any repair, setup -13.2 ps at SS and hold -7.6 ps at FF
(TNS -90.9 and -56.6 ps), and the core_clk spread at SS on the
extraction 77.1 ps (459.1 to 536.1 ps, macros 468.0 to 524.1 ps),
against 122.4 ps after the repair on the route of the earlier tree.

The restarted repair (e1de0c7) gave the same 160.2 ps, without the
STA-1651 warnings. A scratch run of the stage up to the SRAM clock edit
(its script cut after that edit, with a list of the earliest and latest
clock pins added; 7_route linked into a scratch folder) showed 787
registers of u_bank0 and 56 of u_bank2 under 450 ps (the earliest 401.9
ps) and the latest pins the two ``ts_clk`` request synchronizer stages at
562.1 ps. Two causes were then found in the repair's script. It estimated
from the placement the nets of every ``clock_delay_eco_`` buffer, those
that the global-route stage had inserted as well, so these lost their
routed lag (0fdbaa4 keeps their extraction; the restarted stage then read
401.9 to 536.1 ps, 134.3 ps). And the trunk nets that its own edits
change, the gates' outputs that it lengthens with delay buffers and the
nets that lose or gain an SRAM clock buffer, are timed on their placement
estimate too, which loses the routed lag that the global-route probe
measured: u_bank0's gate was 24 ps early on the extraction and got one
delay buffer of about 25 ps, yet its registers then read 58 ps early.
Since the global-route stage now balances the gates' trunks and the SRAM
clock pins on global routes, the post-route repair edits only leaves and
delay chains (45c1f68, which takes out with those edits the code of
e1de0c7 and 0fdbaa4): on this route one leaf was split and no chain
shortened, the spread stayed at 77.1 ps, and before its timing repair
setup read -13.2 ps at SS and hold -13.4 ps at FF (TNS -95.4 and -133.9
ps); on its view after the repair, setup +10.1 ps and hold +2.7 ps (FF)
and +16.5 ps (SS).

Rest of rev A's chain (same release run, 45c1f68; times from the logs'
``elapsed`` lines; figures from each stage's report and from the flow's
final report on its own extraction, func mode; estimates, since the SRAM
model is typical-only):

- ``8_eco`` (2,156 s, 38.1 GB): 360 cells added, 48 resized, 859 nets
  routed again, 0 router markers after five passes. Final report: setup
  +2.7 ps at SS, hold +7.9 ps at FF and +16.6 ps at SS.
- ``9_touch`` (2,130 s, 37.7 GB): no leaf buffer moved (spread 76.1 ps at
  SS on ``8_eco``: 461.4 to 537.6 ps), 141 cells added, 83 resized, 511
  nets routed again, 0 markers; 88 register clock pins over 60 ps at SS.
  Final report: setup +9.1 ps at SS, hold +4.4 ps at FF and +14.6 ps at
  SS.
- ``10_leaf`` (79 s): no register clock pin over 66 ps at SS, nothing
  split.
- ``11_vt`` (417 s): 22 slow clock nets got faster drivers (among them
  the ICGs of u_bank0, u_bank2 and u_bank3, whose gated nets read 217.7,
  150.0 and 137.1 ps of slew at SS), which spread the core_clk sinks over
  97.5 ps at SS; 14 tree swaps then gave 69.9 ps at SS (440.0 to 509.9
  ps) and 69.8 ps at FF, with the port registers at most 40.5 ps from the
  mean arrival at SS. 59 cells changed flavour in all. On the stage's own
  view, the flow constraints with the scan enable free, setup ends at
  -18.0 ps at SS on ten ICG test-enable (SE) pins and hold at -0.4 ps at
  FF on two scan-enable pins of ``u_export.epoch_count``; neither kind of
  path is timed in sign-off's func mode (scan enable held at 0), and
  shift mode runs at 10 ns. The final report on ``11_vt``: setup +9.1 ps
  at SS, +202.1 ps at FF; hold +5.0 ps at FF and +4.3 ps at SS; 0 TNS.
  The README pictures were made from this ``11_vt`` and this run's
  ``4_place`` by the commands of ``make picture``, run by hand because
  the release run was using the build folder.

ECO 1's layout started on this ``11_vt`` at about 02:39 UTC and had not
ended when this record was written. Beside it, a trial, not a sign-off:
``signoff run signoff/mesite_tlm.toml -D final=build/mesite_tlm/11_vt
--only timing -j 4`` (own --out in a scratch folder, 909 s) passed
electrical 13/13, parasitics 3/3, slack 45/45, corners 11/11,
constrained 19/19, clocks 16/16, exceptions 3/3 and sdc 21/21, with the
figures setup +9.1 ps at SS (+137.0 ps at TT, +200.3 ps at FF), hold
+4.3 ps at SS (+8.6 ps at TT, +5.0 ps at FF), shift setup +4.59 ns at
SS, clock skew 69.9 ps, port skew 36.2 ps and clock slew 41.1 ps at TT
(estimates where paths touch the SRAMs). Its verdict was SIGNOFF PARTIAL,
since the other groups were not run.
