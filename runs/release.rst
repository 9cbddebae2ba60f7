Release run
===========

The release is one ``make signoff`` from a clean checkout: it builds the
three levels to GDS (rev A, ECO 1 on rev A's final database, ECO 2 on
ECO 1's, which gives rev B), runs the ``signoff`` command on each level
with ``--release --record``, runs each level's own checks
(``make level_checks``) and writes the hand-off views of both revisions.
It passes only when all seven steps pass; the verdicts are written to
``build/signoff/verdict.txt``.

Length of the chain
-------------------

Read from the logs of the signed-off build (each stage's ``elapsed`` line),
rev A's chain takes about 41,200 s, 11.4 h, on this machine, of which the
four detailed routes take 7,663 s (route), 10,559 s (the repair's full
route), 9,625 s (touch-up) and 9,355 s (leaf split). The two ECO layouts
took 3,477 s and 3,718 s, and one sign-off run of a level takes about
45 min at 7 cores. The whole release therefore takes about 16 h, twice
what a working session here allows, and any stop of the session ends the
run. Each stage's stamp holds its inputs' checksums, so the same
``make signoff`` started again in the same folder goes on from the last
finished stage; a stage that was stopped starts again from its inputs.

Thread counts
-------------

The signed-off databases were built at 8 threads up to global route and
for the threshold-voltage swaps, and at 12 threads for every stage with a
detailed route (the logs' ``ORD-0030`` lines). The Makefile now pins each
layout stage to that count (``FRONT_THREADS``, ``ROUTE_THREADS``,
``VT_THREADS``); ``THREADS`` sets the rest. A probe in a scratch folder
built synthesis, floorplan, scan stitching and placement at 4 and at 8
threads (commit b2601cb's scripts): the instance names, masters,
locations and orientations of ``3_scan`` and ``4_place`` were the same at
both counts and the same as in the signed-off build. Detailed routes were
not tried at other counts.

The first clean run
-------------------

Commit a97f175 was cloned into a new folder whose ``build`` is a link to
an empty folder, and ``make signoff THREADS=9`` started there at 17:47 UTC
(2026-12-27). Each finished stage was compared with the signed-off build:
netlists, DEF and SPEF byte for byte (SPEF and DEF header dates apart),
and databases without a DEF by a dump of every instance's name, master,
location and orientation.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - peak memory
     - against the signed-off build
   * - synthesis (``1_synth.v``)
     - 115 s
     - 0.4 GB
     - same netlist
   * - floorplan
     - 20 s
     - 0.9 GB
     - same placement (57,638 instances)
   * - scan stitching
     - 83 s
     - 1.3 GB
     - same placement (57,638 instances)
   * - placement
     - 702 s
     - 3.3 GB
     - same placement (59,884 instances)
   * - clock tree
     - 730 s
     - 3.4 GB
     - same placement (68,196 instances)
   * - global route
     - 1,400 s
     - 4.2 GB
     - same placement (161,334 instances, fill included)

The front stages took up to twice their earlier time, because the CI dry
run and the ECO levels' own checks ran beside them.

The detailed route of that run started at about 18:38 UTC and was cut
off at about 19:00 UTC, when the machine was replaced. The new machine
came up without the build folders: the first run's stages and the
signed-off build (all three levels' databases, GDS, extraction and
hand-off views) are gone. What stays of the signed-off build is what was
committed: the recorded sign-off runs (``runs/signoff.csv``), the report
excerpts in ``runs/`` and the layout picture.

The second clean run
--------------------

Commit a97f175 was cloned again into a new folder whose ``build`` is a
link to an empty folder, and ``make signoff THREADS=9`` started there at
18:57 UTC (2026-12-27, as the new machine's clock reads). With the
signed-off build gone, its stages are compared with the committed records
of the signed-off build: the instance counts above, and each stage's
report figures in ``runs/closure.rst`` and ``runs/eco_levels.rst``.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - peak memory
     - against the records
   * - synthesis
     - 187 s
     - 0.5 GB
     - n/a
   * - floorplan
     - 38 s
     - 0.9 GB
     - n/a
   * - scan stitching
     - 118 s
     - 1.3 GB
     - 57,638 instances, as before
   * - placement
     - 937 s
     - 3.3 GB
     - 59,884 instances, as before
   * - clock tree
     - 1,171 s
     - 3.4 GB
     - 68,196 instances, as before
   * - global route
     - 2,043 s
     - 4.2 GB
     - 161,334 instances, as before; setup -14.3 ps at SS after repair,
       the figure of the closure record
   * - detailed route
     - 15,447 s
     - 39.1 GB
     - 458,570 um of wire and 672,025 vias, the figures of the closure
       record of ``make route`` (commit 3a3c816); first pass at 15,052
       markers when it completed its sweep, as that record gives;
       22,357, 3,164, 2,187, 102 and then 6, 1 and 0 after the passes
   * - extraction of the routed block (``7_route.spef``)
     - 175 s
     - 2.1 GB
     - n/a

The router's first two passes took 57.0 and 80.3 min, against 22 and
39 min on the earlier machine (closure record); the CI dry run ran beside
the first 35 min of the first pass and for 36 min across the third and
fourth. The route took 4.3 h against 2.1 h: on this machine a detailed
route takes about twice as long as before. Its wire length and via count
are those of the closure record; nothing else of the earlier route is left
to compare.

At 00:32 UTC, when the run reached the post-route repair, a script in the
release folder stopped that ``make`` (the repair had run for a few
seconds), pulled the commits with the changed repair, touch-up and leaf
split into the clone (f19b78c) and started ``make signoff THREADS=9``
again. It went straight to the repair: every stage before it has the same
inputs' checksums.

Touch-up and leaf split with the clock spacing rule lifted
-----------------------------------------------------------

The stages of this run took longer than the same stages of the first
clean run, which had the CI dry run and the ECO levels' checks beside it
(seconds, this run against the first): synthesis 187 against 115,
floorplan 38 against 20, scan stitching 118 against 83, placement 937
against 702, clock tree 1,171 against 730, global route 2,043 against
1,400. The CI dry run ran beside this run's synthesis to clock tree, but
global route ran alone. The detailed route then ran about twice as slow
as before (the table above). With the chain as it stood, the four detailed routes
alone would take about 20 h here; a stopped stage starts again from its
inputs, no two of the four routes would fit one session of eight hours,
and the release would need five sessions or more in each of which the
build folder has to survive.

Two of the four detailed routes are incremental: the touch-up's
(9,625 s) and the leaf split's (9,355 s). Both still route with the clock
spacing rule on the clock nets that keep their wires, which the router
checks at double spacing on every shape after reading them back; that is
the cause of the markers on kept wires and of the passes that sweep the
whole die without clearing them (runs/closure.rst, runs/eco_levels.rst).
The ECO levels' routes, of about the same size, took 3,477 s and 3,718 s
with the rule lifted. Since the signed-off databases are gone, ``11_vt``
has to be built and signed off again in any case, so the reason for
leaving the two stages as they were (keeping ``11_vt`` rebuildable as
signed off) no longer holds. Both now route through
``eco_route_kept_rules`` (``flow/eco_ndr.tcl``) and report how many nets
had the rule lifted and how many of those the router changed.

The touch-up also had the fault that the ECO levels' plans had: after
moving leaf buffers it estimated every net from the placement and then
read the extraction without the moved leaves' nets, and reading an
extraction drops the estimate of every net it does not name. A probe on
this run's ``6_grt`` (its placement estimate written as a SPEF, two leaf
nets cut out of it by name) read ``clknet_leaf_0_core_clk_regs`` at
2.35 fF of wire estimated, 0.00 fF after the cut SPEF was read over the
estimate (a register clock pin's slew 32.01 ps to 29.39 ps), and 2.35 fF
again when the estimate's sections of the two nets were appended to the
cut SPEF in its units and the result read alone. The touch-up now does
the latter, as the ECO levels do, and stops if a moved leaf's net has no
estimate. On the signed-off build the touch-up moved three leaf buffers,
so its repair timed six nets without wire.

Post-route repair routed incrementally
--------------------------------------

The post-route repair (``flow/eco.tcl``) had the same fault twice: after
its first clock edits (split leaves, shortened gate chains, skipped delay
buffers) and again after the inserted delay buffers and the moved SRAM
clock buffers, it estimated every net from the placement and read the
routed block's extraction without the changed nets, which left those nets
with no wire while it balanced the clock and repaired timing. On the
signed-off build its own estimate of the core_clk spread at SS was 69.5 ps
and the routed result read 105.1 ps (runs/eco_levels.rst); the touch-up,
the leaf split and the threshold-voltage swaps then brought it to 74.4 ps.
Part of that gap also came from routing every net again, clock nets
included, after the repair. The repair now reads the extraction as the
touch-up and the ECO levels do (``eco_read_kept_extraction``), and stops
if a changed net that still exists has no estimate.

Its route was incremental at first; that route stopped twice on a flop's
scan input (DRT-1231) and ran each pass longer than the first route's, so
the repaired placement was routed again in full (2.9 h on the earlier
machine) before either cause was known. Both are now known and handled in
the ECO levels' routes: kept wires that end on a pin on a gcell line lose
their wires (``flow/eco_pins.tcl``), and the clock spacing rule is lifted
from the nets that keep their wires (``flow/eco_ndr.tcl``). The repair now
legalizes only the changed cells, removes the wires of every net on them,
of the nets that its clock edits changed and of the grid-pin nets, and
routes those incrementally in the same session; ``flow/eco_route.tcl`` and
the ``8_eco_placed`` stage are gone. Its timing repair no longer swaps
pins or clones gates, since either moves a net to other pins without
changing the cells that its kept wire ends on. The route stage and
everything before it are unchanged, so this run's databases up to
``7_route`` stand.

A test of the changed repair on a stand-in database (this run's
``6_grt`` with its placement estimate written as a SPEF with a name map,
in a scratch folder, the script copied and cut before the detailed route)
ran its clock edits, both reads of the extraction (14 nets cut, 11 of them
still there and estimated; then 52 cut and 88 estimated, the inserted
delay buffers' nets among them), the repair, the legalization and the
unrouting (758 cells added, 23 resized, 1,577 nets unrouted) to the route
without an error, in 1,039 s at 2.9 GB. That database has no detailed
wires, so the grid-pin scan and the rule lift found nothing there; the
figures say only that the script runs, not how the repair does on the
routed block.

The repair on the routed block
------------------------------

``make signoff THREADS=9`` was started again in the release folder at
01:11 UTC (2026-12-28, clone at b614e52). It went straight to the repair;
``reports/8_eco.txt`` of that run:

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS SS / FF
     - hold WNS FF / SS
     - core_clk arrival spread at SS (estimate)
   * - routed, before repair
     - -40.5 / +193.5 ps
     - -7.2 / +12.2 ps
     - 128.8 ps (registers 459.3 to 588.2 ps)
   * - 30 new leaf buffers, 8 delay buffers removed
     -
     -
     - 106.3 ps
   * - 14 delay buffers inserted
     -
     -
     - 91.7 ps
   * - 12 SRAM clock buffers moved up
     - -68.5 / +168.2 ps
     - -24.7 / -38.3 ps
     - 70.6 ps (471.2 to 541.8 ps)
   * - after repair (4 slew buffers, 59 resized, 9 setup buffers, 12 hold
       buffers, 1 delay cell), before placement
     - +1.4 / +183.6 ps
     - +0.2 / +3.6 ps
     -

The spread figures are the repair's own, with every changed net estimated
from the placement; the routed result is read from the next extraction.
The SRAM timing in them rests on the kit's typical-only SRAM model, so
they are estimates.

After the legalization and the incremental global route, 1,343 nets with
two or more pins had no wire (the changed cells' nets, the clock edits'
nets and the grid-pin nets, as the probe below counted them); 783 clock
nets had their spacing rule lifted for the route. The incremental detailed route took 53 min at 12 threads with a
peak of 38.5 GB (passes of 23.4 and 23.7 min, then 3.4, 2.4 and 0.3 min;
3,425, 276, 179, 5 and 0 markers), against 4.3 h for the full route of the
same block. It then failed: ``design_is_routed`` found nets without a
wire, and the stage stopped after 4,423 s without writing a database.

A probe in a scratch folder (the script copied and cut after the
incremental global route, 845 s) listed every net with two or more pins
and no wire: 1,333 of them had a global route and 10 had none, all of
them new clock leaf nets (``clock_split_*_net``) that the first clock
edit made before ``global_route -start_incremental``. The script marked
such nets by taking one input pin off the net and putting it back, but a
new leaf net's only inputs are register clock pins, which the marking
did not take; the 20 other new leaves were routed because the
legalization moved their buffers. The incremental global route now starts
before the first clock edit, so it sees every edit, and the marking step
is gone. Every incremental route (repair, touch-up, leaf split, both ECO
levels) now stops right after its global route if a net without a wire
has no global route (``eco_check_global_routes``), and after its detailed
route writes ``<stem>_unrouted.odb`` and names the nets if one is left
unrouted (``eco_check_routed``). ``make test_eco_route_guards`` makes both
bad inputs from ``7_route.odb`` (a buffer and net made before the
incremental global route, and a net whose wire is removed) and sees both
guards stop; it passed in 36 s. The same cut probe with the changed script
(882 s) reached the same repair figures and passed the new guard.

The repair started again at 02:53 UTC (commit 849418c).

That run of the repair ended in 4,285 s (39.4 GB peak) with the figures
of the first one up to its route (the same clock edits and repair) and
wrote ``8_eco``: 537 cells added and 52 resized; 1,237 nets unrouted on
the changed cells and the clock edits and 83 with a wire ending on a pin
on a gcell line; 783 clock nets routed with the spacing rule lifted, 3 of
whose wires the router changed. Its detailed route took 47.8 min (passes
of 21.6 and 21.2 min, then 2.5, 1.9 and 0.6 min; 3,484, 263, 160, 11 and 0
markers), with the CI dry run beside its first 25 min.

Extracted and timed by the final stage's script (``8_eco_final.txt``):
setup -48.8 ps at SS and +188.5 ps at FF, hold -5.2 ps at FF and -1.0 ps
at SS. The touch-up's first report on that extraction gives the core_clk
arrival spread at SS as routed: 72.1 ps over all 10,964 clock pins
(registers 69.7 ps, 483.5 to 553.3 ps; SRAMs 54.8 ps), against 105.1 ps
after the full reroute of the signed-off build's repair. These figures
rest on the typical-only SRAM model and are estimates for the SRAM pins.

Touch-up (``make`` in the same run, 3,147 s, 40.4 GB peak): no leaf
buffer moved (no register clock pin over 60 ps at SS); repair to setup
+15.2 ps at SS and hold +2.6 / +4.8 ps on placement estimates of the
changed nets; 154 cells added, 89 resized, 599 nets unrouted; 843 clock
nets with the rule lifted, none changed by the router. Detailed route
40 min (passes of 14.7 and 19.9 min, then 2.0 and 3.2 min; 3,607, 192, 93
and 0 markers), against 2 h 28 min with the rule kept on the earlier
machine. ``9_touch_final.txt``: setup -20.2 ps at SS (two endpoints,
``u_mgmt.slot_data[115]`` and ``[51]``; the third worst is +1.9 ps),
+189.0 ps at FF; hold +2.7 ps at FF and +6.5 ps at SS.

Leaf split: no register clock pin over 66 ps at SS on ``9_touch``, so
the views were written unchanged (89 s).

Threshold-voltage swaps and a trial of the timing checks
--------------------------------------------------------

The first ``11_vt`` of this run (commit 269bcb0's scripts, 644 s) changed
30 cells: 17 leaf and 3 tree swaps brought the core_clk spread from 81.6
to 73.7 ps at SS (63.1 ps at FF; port registers at most 31.1 ps from the
mean), and setup swaps took setup from -27.7 to +10.3 ps at SS; hold
+4.2 ps at FF and +10.7 ps at SS. The spread counts the SRAM clock pins,
whose figures rest on the typical-only SRAM model (estimates). Its
report listed one data pin over the slew limit, ``_54735_/B`` at 344.5 ps
against 320 ps at SS: a NAND2x1 (``_54734_``) drives it through 24 fF of
wire, on the ``u_mgmt.address[3]`` to ``slot_data_hi[68]`` path. The
touch-up's repair counted it ("pins over the slew limit: 1") and left it.

A trial run of the command's timing group on that database
(``signoff run signoff/mesite_tlm.toml -D final=build/mesite_tlm/11_vt
--only timing -j 4``, own ``--out``, no sign-off, 1,677 s) passed slack
(45 of 45 items; setup +10.3 ps, hold +3.7 ps, 47,920 endpoints timed),
clocks (16 of 16), sdc (21 of 21), exceptions, corners and parasitics,
and failed electrical on that pin in both modes at SS (11 of 13 items).

The threshold-voltage stage now gives the driver of a data pin over its
slew limit one faster flavour at a time before the setup swaps, and the
hold swaps leave those drivers alone (commit 56d99ef). A trial on this
run's ``10_leaf`` in a scratch folder made one swap and left no pin over;
setup and hold were as before. ``make signoff`` was stopped in the ECO 1
layout (which had begun on the first ``11_vt``), the commit pulled into
the clone, and the run started again; it rebuilt ``11_vt`` (726 s): 31
cells changed (26 L to SL, 3 R to L, 2 L to R), no electrical violator
in its report, setup +10.3 ps at SS and +187.0 ps at FF, hold +4.2 ps at
FF and +10.8 ps at SS, core_clk spread 73.7 ps at SS. It then wrote the
GDS and extraction of ``11_vt`` and started the ECO 1 layout.

The first ECO 1 layout on the first ``11_vt``, before it was stopped in
its detailed route, transplanted ECO 1 (64 new cells, 131 nets touched,
transplant verified against the patched netlist) and reported 67 cells
added, 11 moved and 14 resized, 225 nets unrouted (the frozen check's
figures come from the finished layout only).

Rev B's own checks that read no layout
--------------------------------------

``make level_checks LEVEL=mesite_tlm_eco2 THREADS=2`` with ``LEVEL_CHECKS``
set to the seven checks that read the patched sources only (fourstate,
bench_assertions, copy_slot_proof, test_fourstate,
test_fourstate_qualifiers, test_bench_checks, test_copy_slot_proof), at
commit b614e52: 7 passed, 0 failed. The other ten of rev B's checks read
its final layout, which this run has not built yet.

A trial of the layout checks on the rebuilt ``11_vt``
-----------------------------------------------------

``signoff run signoff/mesite_tlm.toml -D final=build/mesite_tlm/11_vt
--only electrical,layout -j 6`` (own ``--out``, no sign-off, 1,131 s, with
the ECO 1 layout and a CI dry run beside it) on the ``11_vt`` of commit
56d99ef: electrical 13 of 13 (the slew pin mended), placement 4 of 4,
grid 7 of 7, macros 15 of 15, power 4 of 4 (187.4 mW), ir 2 of 2 (worst
drop 1.79%, 12.5 mV), routing 6 of 6 (0 router violations, 455,235 um,
675,873 vias); antenna not applicable (the kit has no antenna rules).
Power and IR drop rest on the macros' Liberty and stated power, so they
are estimates. DRC, LVS, the function, logic and project checks and the
timing group on this database have not run; the timing group ran on the
first ``11_vt`` only (above).

ECO 1 layout on the rebuilt ``11_vt``
-------------------------------------

The ECO 1 layout (``eco/eco1.tcl`` at 56d99ef) ran from 05:54 UTC in
3,381 s at 39.6 GB, beside the trials above and the CI dry run:
transplant of 64 new cells (131 nets touched), its new logic repaired
from setup -192.5 to +38.6 ps (placement estimates of the new nets);
67 cells added, 0 removed, 11 moved, 14 resized; 225 nets unrouted;
843 clock nets routed with the spacing rule lifted, none changed; the
detailed route ended with 0 markers and its guards passed. Its GDS was
being written when this record was made; its extraction, ECO 2 and the
rest of the release had not run.

A trial of the frozen check on that database (``signoff run
signoff/mesite_tlm_eco1.toml -D final=build/mesite_tlm_eco1/8_eco --only
frozen -j 2``, own ``--out``, 200 s) passed 6 of 7 items: the 11 moved
cells all match the level's except list, but two names on it
(``_80362_``, ``place5732``) changed only on the earlier base and match no
change now, which the check fails. Both are taken off the list, and the same trial
then passed 7 of 7 items (208 s); the level's sign-off run has not run on
this database.

ECO 2 layout on the rebuilt ECO 1
---------------------------------

``make signoff THREADS=9`` at commit 8c9e356 went on from ECO 1's GDS and
extraction. The ECO 2 layout (``eco/eco2.tcl``) ran in 3,170 s at 38.7 GB:
48 new cells and the two new flops transplanted (126 nets touched), ten
gates of the response data logic removed; 53 cells added, 10 removed,
3 moved, 4 resized; 193 nets unrouted; 843 clock nets routed with the
spacing rule lifted, none changed; detailed route 1,123 -> 62 -> 68 ->
7 -> 1 -> 0 markers. Its repair had timed the new logic at +15.9 ps of
setup on placement estimates; the flow's final report on the routed
``8_eco`` read setup -44.4 ps at SS (four endpoints, 141.4 ps in all),
hold +3.8 ps at FF and +10.9 ps at SS.

The four misses are the response flops ``u_mgmt.slot_data[3]``, ``[19]``,
``[67]`` and ``[83]``, the two status bits that ECO 2 fills, in both
64-bit words. Their path at SS (own probe, report_checks on ``8_eco`` and
its extraction) starts at ``u_hist3.write_respond``, goes through the
response select (``_50181_``, AND4x2, 99.1 ps) and its buffer tree
(``place4294`` fanout 55, ``place4293`` fanout 42, ``load_slew16237``, an
R-flavour BUFx16f with fanout 41, 63.7 ps), and ends in the two new gates
of each bit (``eco2__55473_`` AOI22x1 76.7 ps into 14.1 fF, then
``eco2__55474_`` NOR2x2 70.6 ps into 13.4 fF): the new gates sit further
from the flops than the gates they replace, and their routed wires are
longer than the estimate.

A trial of the frozen check on ``8_eco`` (``--only frozen``, own ``--out``,
194 s) failed 5 of 7 items: ``place5732`` moved and was not listed, and
four listed names (``_50172_``, ``_53002_``, ``_53208_``, ``place5363``)
changed only on the earlier base. The list now names the three moved
cells (``_50174_``, ``place4294``, ``place5732``); the same trial then
passed 7 of 7 (191 s).

Rev B's flavour stage
---------------------

Rev B's last stage is now ``make eco2_vt`` (``flow/eco_level_vt.tcl``,
writes ``9_vt``): the data-path part of rev A's threshold-voltage stage
on the routed ``8_eco`` and its extraction, with the clock-tree section
cut, since an ECO level keeps its clock tree. ``make test_eco_level_vt``
sees it stop on a swapped clock-tree cell and on a script without its
section comments, and pass a data swap with the clock section cut.
On the release run's ``8_eco`` (322 s, 2.2 GB): 8 setup swaps, then 4 hold
swaps; 12 cells changed (7 L to SL, 1 R to L, 3 L to R, 1 SL to L, counting
repeats), no clock-tree cell, no electrical violator; setup +10.5 ps at SS
and +185.3 ps at FF, hold +4.5 ps at FF and +10.9 ps at SS; core_clk
spread 75.9 ps at SS and 64.4 ps at FF (estimates, typical-only SRAM
model). The flow's final report on ``9_vt`` (209 s) gives the same
figures. A trial of the frozen check on ``9_vt`` (own ``--out``, 172 s)
passed 7 of 7: a change of flavour keeps every cell's place.
