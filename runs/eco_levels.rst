ECO levels
==========

Plan runs of the two ECO layout scripts (``make eco1_plan``,
``make eco2_plan``), stopped before the detailed route, and sign-off's
frozen check on their databases, then the routes of the levels on the
final base ``11_vt`` (sections ECO 1 routed and after).

.. list-table::
   :header-rows: 1

   * - base
     - level
     - added
     - removed
     - moved
     - nets unrouted
     - script time
     - frozen check
   * - routed block before the repair (7_route)
     - ECO 1
     - 64
     - 0
     - 0
     - not kept
     - 229 s
     - pass
   * - routed block before the repair (7_route)
     - ECO 2
     - 104 (46 logic, 2 flops, 56 hold buffers)
     - 10
     - 0
     - not kept
     - 280 s
     - pass
   * - repaired block routed in full (8_eco, commit c6d685e)
     - ECO 1
     - 64
     - 0
     - 0
     - 225
     - 267 s
     - pass (``signoff run --only frozen``), eco_cells_added_moved 64
   * - repaired block routed in full (8_eco, commit c6d685e)
     - ECO 2
     - 541 (48 new cells, 493 from hold repair)
     - 10
     - 0
     - 1,015
     - 437 s
     - pass (``signoff run --only frozen``, start on ECO 1's plan)

   * - touched-up final database (9_touch, checkout of 59823d4)
     - ECO 1
     - 64
     - 0
     - 0
     - 195
     - 169 s
     - pass (``signoff run --only frozen``)
   * - touched-up final database (9_touch, checkout of 59823d4)
     - ECO 2
     - 189 (48 new cells, 141 hold buffers)
     - 10
     - 0
     - 385
     - 173 s
     - pass (``signoff run --only frozen``, start on ECO 1's plan)
   * - second touched-up final database (9_touch, scripts of 0d28569; ECO scripts of 2b31c0d)
     - ECO 1
     - 64
     - 0
     - 0
     - 194
     - 309 s
     - pass (``signoff run --only frozen``)
   * - second touched-up final database (9_touch, scripts of 0d28569; ECO scripts of 2b31c0d)
     - ECO 2
     - 51 (48 new cells, 3 hold buffers)
     - 10
     - 0
     - 130
     - 286 s
     - pass (``signoff run --only frozen``, start on ECO 1's plan)

On ``8_eco`` the second level's hold repair runs because paths through its
new logic miss hold (-42.4 ps before, +21.8 ps after), and the resizer then
also repairs the base's own hold misses (-32.3 ps at FF on 192 endpoints in
the base's sign-off), so it adds 493 buffers and the level would miss its
goal of at most 200 cells added or moved. That count falls back once the
base meets hold. The ten gates that ECO 2 removes carry the same names on
this base as on the first one, so its configuration's except list stands.
The ECO 1 plan removes the wires of 225 nets, those of kept wires that end
on a pin on a gcell line included (``flow/eco_pins.tcl``).

On ``9_touch``, which meets hold (+4.0 ps at FF in the flow's report), the
second level's hold repair still adds 141 buffers: its new paths read
-42.1 ps before and +21.4 ps after. The script repairs hold with an 8 ps
margin, and ``repair_timing`` found 132 endpoints under it, far more than
the level's new logic can reach, so base paths between +4.0 and +8 ps are
taken too. The level adds 189 cells
and moves none, within its goal of 200, with 11 to spare.

Two changes to the ECO scripts came before the plans on the second
``9_touch``:

* After the transplant, the nets on the new cells and the nets whose pins
  the transplant changed are estimated from the placement and every other
  net keeps the base's extraction (``eco_estimate_changed_nets``). Before,
  the new nets had no wire at all and the changed ones kept extractions that
  did not name their new pins. ECO 1's plan estimates 131 nets (67 of them
  were extracted) and ECO 2's 127 (79).
* Hold is mended only at the endpoints that paths through the new cells
  reach, endpoint by endpoint with the resizer's own hold buffers and setup
  check (``eco_repair_new_hold``), and read at FF and at SS. ECO 2's new
  paths read -41.9 ps at FF and -57.6 ps at SS before and +16.5 and +30.4
  ps after, with 3 buffers at 6 endpoints, where the whole-design repair had
  added 141. ECO 1's new paths need nothing (setup +91.6 ps, hold +15.3 ps
  at FF and +70.7 ps at SS).

Plans on ``10_vt``
------------------

The final base is now ``10_vt``, the touch-up's route with 86 cells changed
in flavour and no cell added or moved, so ECO 1's frozen start in its
configuration is ``10_vt``. Both plans ran again on it (``make eco1_plan``
and ``make eco2_plan``, 4 threads, alongside a trial sign-off run), and
``signoff run --only frozen`` passes on both, each in its own folder:

.. list-table::
   :header-rows: 1

   * - level
     - added
     - removed
     - moved
     - nets unrouted
     - new logic before repair
     - after
     - script time
   * - ECO 1
     - 64
     - 0
     - 0
     - 194
     - setup +99.8 ps, hold +19.8 ps at FF, +81.6 ps at SS
     - no repair
     - 452 s
   * - ECO 2
     - 50 (48 new cells, 2 hold buffers at 4 endpoints)
     - 10
     - 0
     - 129
     - setup +54.2 ps, hold -32.6 ps at FF, -26.2 ps at SS
     - hold +11.6 ps at FF, +15.1 ps at SS
     - 416 s

Neither database is routed: each level's route is an incremental detailed
route over the whole block, which took 2.5 hours on this machine for the
touch-up, and the base's own sign-off came first.

Plans on ``11_vt``
------------------

The final base is now ``11_vt`` (the leaf split ``10_leaf`` with 82 cells
changed in flavour), and ECO 1's frozen start in its configuration names
it. Both plans ran again on it (``make eco2_plan THREADS=4``, which makes
ECO 1's plan first, alongside the base's recorded sign-off run), and
``signoff run --only frozen`` passes on both, each in its own folder
(``eco1_frozen12``, ``eco2_frozen12``):

.. list-table::
   :header-rows: 1

   * - level
     - added
     - removed
     - moved
     - nets unrouted
     - new logic before repair
     - after
     - script time
   * - ECO 1
     - 64
     - 0
     - 0
     - 191
     - setup +110.5 ps, hold +33.3 ps at FF, +81.6 ps at SS
     - no repair
     - 482 s
   * - ECO 2
     - 50 (48 new cells, 2 hold buffers at 4 endpoints)
     - 10
     - 0
     - 129
     - setup +43.4 ps, hold -33.2 ps at FF, -26.8 ps at SS
     - hold +11.1 ps at FF, +15.8 ps at SS
     - 402 s

Neither database is routed. Each level's route is an incremental detailed
route over the whole block, about 2.6 hours here as the leaf split's was.

Hand-off trial on rev A
-----------------------

``make handoff`` had not run before. With no rev B database yet, it ran
once with ``ECO2_FINAL`` set to rev A's stem (``build/mesite_tlm/10_vt``,
the final database before the leaf split) and its output folders in a
scratch folder (``THREADS=2``), so that both passes of the target wrote
rev A's views; the second folder was thrown away. Each of the four
OpenROAD runs of a revision (functional and shift SDC, slow and fast Liberty)
took 42 to 60 s at 1.3 to 2.1 GB; the pin order script wrote 981 signal
pins and 107 supply shapes and its own check printed ``PIN_ORDER PASS``;
all ten views were written and none was empty. The slow model names 0.63 V
and 100 C, the fast one 0.77 V and 0 C. The views were not read further,
and the target has not run on ``11_vt`` or on a rev B database.

Clock spacing rule on kept wires
--------------------------------

Clock tree synthesis gives 843 clock nets one of 304 non-default rules
(``CTS_NDR_0`` to ``CTS_NDR_303``) with double spacing: 36 nm instead of
18 nm on M1 to M3, 48 nm instead of 24 nm on M4. While the detailed router
routes such a net it marks the shapes next to the pins as tapered and holds
them to the default spacing only. The tapering is not stored in the
database, and the router's reader (its published source,
``io::Parser::updateNetRouting``) skips the rule entries of a wire and
marks no shape as tapered. A routed clock net that is read back is
therefore checked at double spacing on every shape, the vias on the
flip-flop pins included. This is where the markers found on reading a
routed database back come from: the leaf split's first pass found 424 M1
and 845 M2 spacing markers on wires it had not touched, and 725 of the
1,224 nets it rerouted carry the rule (86% of the 843).

The ECO routes now take the rule off every net that keeps its wires for
the duration of the detailed route and put it back afterwards
(``flow/eco_ndr.tcl``). Nets that lost their wires keep the rule. The
script compares each such net's segments, vias and patch anchors before
and after the route and reports how many changed. A new wire laid beside a
kept clock wire is held to the default spacing, not the double one, and
the extraction and sign-off timing see that coupling.

The first route of ECO 1 with the rule lifted (the level's script before
the parasitics fix below, 12 threads) ran in 3,246 s at 38.7 GB peak,
against 9,355 s for the leaf split: its first pass took 18 min instead of
43.5 min and ended at 760 markers, none of them M1 spacing and 16 M2
spacing (the rest shorts, end-of-line and cut spacing on the new nets'
wires), then 10, 8 and 0. A comparison of the 843 nets' wire geometry
between ``11_vt`` and that database (own probe script, not committed)
found none changed; the first version of the script's own count compared
wire records instead and reported all 843 as rewritten, because the
router writes such a net back without its rule entries.

Estimates of the changed nets
-----------------------------

That first routed ECO 1 database missed setup. The flow's final report on
it (``make`` of its extraction) read setup -174.1 ps at SS with -4,052.6
ps of total negative slack on 60 endpoints, all of them ``result_bytes``
flops of banks 0 and 1, and hold +4.3 ps at FF and +1.0 ps at SS. The
worst path runs from ``u_bank0.add_drop`` through ``_69942_``, an INVx1
that drove one load in the base and now drives the 16 new gates of bank 0
as well, 100 um away (34 fF, 449 ps slew, 190 ps). The plan had read setup
+110.5 ps on the same logic.

The cause is in ``eco_estimate_changed_nets``: it estimated every net from
the placement and then read the base's extraction without the changed
nets, but reading an extraction drops the estimate of every net that the
file does not name (seen in a probe: a net's wire capacitance read 0.23 fF
estimated and 0.00 after the extraction was read). The changed nets were
therefore timed with no wire at all in every plan so far. The script now
writes the estimates out, appends those of the changed nets to the
extraction in its units and reads the result alone. On ``11_vt`` the plan
then reads the new logic at -191.6 ps and the setup repair brings it to
+55.6 ps with 5 buffers and 20 resized cells (69 added, 13 moved, 20
resized, 255 nets unrouted); hold on the new logic reads +37.0 ps at FF
and +89.4 ps at SS. The touch-up (``flow/eco_touch.tcl``) reads the
extraction in the same way after it moves leaf buffers, so the moved
leaves' nets were timed without wire in its repair too; its result is
judged by the sign-off of ``11_vt``, which passes, and the script was left
as it is so that the final database stays rebuildable as signed off.

Streaming out the first routed database with ``make gds
FINAL=build/mesite_tlm_eco1/8_eco`` started the level's edit again with
its own database as base, because the level's layout rule depends on
``$(FINAL).odb`` and the extraction had become newer than the database.
That run was stopped before it wrote anything, and the levels now have
their own targets, ``make eco1_gds`` and ``make eco2_gds``.

ECO 1 routed
------------

``make eco1_layout THREADS=12`` on ``11_vt`` with both fixes (commit
6f0f69a) ran in 3,477 s at 38.6 GB peak:

.. list-table::
   :header-rows: 1

   * - figure
     - ECO 1 on ``11_vt``
   * - cells added, removed, moved, resized
     - 69 (64 gates, 5 buffers), 0, 13, 20
   * - new logic setup at SS before and after repair
     - -191.6 ps, +55.6 ps
   * - new logic hold at FF and SS
     - +37.0 ps, +89.4 ps
   * - fill cells removed and placed again
     - 9,560
   * - nets unrouted and routed again
     - 255
   * - router markers after each pass
     - 1,154, 18, 11, 0 (first pass 18 min)
   * - clock nets with the rule lifted, wires changed
     - 843, 0
   * - antenna violations
     - 0
   * - flow's final report: setup at SS and FF
     - +3.5 ps (``u_store1`` SRAM ``wd_in[19]``), +172.7 ps
   * - flow's final report: hold at FF and SS
     - +4.3 ps, +1.2 ps

The worst setup path is a base path into bank 1's packet SRAM, +8.2 ps on
``11_vt``; the new logic's paths are no longer among the ten worst.
``make eco1_gds`` wrote the level's GDS in 21 s.

ECO 2 routed
------------

``make eco2_layout THREADS=12`` on ECO 1's routed database ran in 3,718 s
at 38.7 GB peak (its first step, the extraction of ECO 1's database, 178
s):

.. list-table::
   :header-rows: 1

   * - figure
     - ECO 2 on ECO 1's database
   * - cells added, removed, moved, resized
     - 54 (48 new cells, 6 from repair), 10, 6, 12
   * - new logic setup at SS before and after repair
     - -92.5 ps, +28.6 ps
   * - new logic hold at FF and SS before and after repair
     - -18.9 and +0.4 ps, +30.9 and +64.4 ps (hold buffers at 2 endpoints)
   * - fill cells removed and placed again
     - 14,954
   * - nets unrouted and routed again
     - 207
   * - router markers after each pass
     - 1,317, 86, 67, 8, 8, 0
   * - clock nets with the rule lifted, wires changed
     - 843, 0
   * - flow's final report: setup at SS and FF
     - +5.7 ps (``u_mgmt.slot_data[105]``), +171.9 ps
   * - flow's final report: hold at FF and SS
     - +3.7 ps, +1.5 ps

With the changed nets estimated, the new logic reads -92.5 ps of setup
before repair where the plans had read +43.4 ps, and hold at FF reads
-18.9 ps where they had read -33.2 ps. ``make eco2_gds`` wrote the GDS in
21 s.

Sign-off of the levels
----------------------

The first runs of ``signoff run`` on both routed levels failed the frozen
check on the cells that the setup repair had resized and legalization had
moved by a few sites (13 at ECO 1, 6 at ECO 2), which the configurations
did not list. They were stopped, the cells went into each configuration's
``except`` list with the reason, and the recorded runs (``-j 7 --record``,
both at once) ended SIGNOFF PASS, 29 checks passed each:

.. list-table::
   :header-rows: 1

   * - figure
     - ECO 1 level
     - ECO 2 level (rev B)
   * - setup at SS, TT, FF
     - +3.5, +126.0, +173.1 ps
     - +5.7, +124.6, +172.2 ps
   * - hold at SS, TT, FF
     - +1.9, +6.4, +4.3 ps
     - +1.5, +6.8, +3.7 ps
   * - shift mode setup at SS
     - +4.56 ns
     - +4.56 ns
   * - port registers against the mean arrival
     - 36.0 ps
     - 36.4 ps
   * - clock-pin slew at TT
     - 49.2 ps
     - 49.2 ps
   * - IR drop, power (estimate: typical-only macro models)
     - 1.77%, 187.5 mW
     - 1.77%, 187.5 mW
   * - cells added, moved (goal at most 200 together)
     - 69, 13
     - 54, 6
   * - DRC
     - 0 on 68 windows
     - 0 on 68 windows

The project's own checks ran at every level through ``make level_checks
LEVEL=...`` (``THREADS=2``), which runs each check on the level's final
views and on a copy of its patched sources, with the outputs in the
level's folder. Rev A passed all 19. ECO 1 passed 16 of 17 and rev B 14 of
17: check_skew (74.7 and 66.2 ps at ECO 1, 74.0 and 66.5 ps at rev B, SS
and FF), check_cells (SLVT 1.7%), power_ratio (14.62%: 3.73 and 25.51 mW
at ECO 1, 3.74 and 25.55 mW at rev B), scan_shift (8 chains, 11,009 scan
flops at rev B), bench_assertions, copy_slot_proof (each level's own
counter bank) and power_sources passed, with the failing cases that take
the level's views or sources. A first ECO 1 run also failed
test_check_skew, because the level's extraction was rewritten while it
read it; the target now sums the views before and after and fails when
they change. The
four-state run fails at both levels, on its bench rather than on the
design as far as read: at ECO 1 it stops at ``counter 156 response
...0000000000010501, expected ...0000000000019700...10501``, a byte count
that its expectations, written for rev A, still take to include dropped
cells; at rev B it and its two failing cases do not elaborate, because the
bench checks ``u_lsN.add_uncorrected`` after reset, a qualifier that ECO 2
removes. The four-state bench needs each level's changes, as the main
bench has them in the patches, so the four-state run on each revision is
not done.

The four-state bench now belongs to each level's patched tree (``tests``
joins the copied folders) and both patches carry its changes: ECO 1's
expects no bytes from lane 3's cell, which carries the drop flag, and one
packet as before; ECO 2's stops probing ``u_lsN.add_uncorrected``, and the
status register's sticky and enable bits, now four each, stay probed
whole. ``make level_checks LEVEL=... LEVEL_CHECKS="fourstate test_fourstate
test_fourstate_qualifiers"`` (commit a97f175) passed 3 of 3 at ECO 1 and 3
of 3 at rev B. Then the full own checks ran at ECO 1 on the patched
bench: ``make level_checks LEVEL=mesite_tlm_eco1 THREADS=2`` (commit
a97f175) passed 17 of 17 in 952 s, at a peak of 1.8 GB. The same run at
rev B was cut off with the machine before it ended, and its result is
not known; the databases it reads went with that machine's build folder.
At rev B, therefore, only the three four-state checks have been seen to
pass on the patched bench. The full own checks of each level run again
within the release run (``make signoff``).

Hand-off
--------

``make handoff`` (``THREADS=2``) wrote the ten views of rev A (``11_vt``)
and of rev B (ECO 2's database) in about 10 min, each corner's Liberty and
each mode's SDC in a session of its own. The pin order script printed
``PIN_ORDER PASS`` with 981 signal pins and 107 supply shapes for both, and
the two pin files differ only in the line that names their source
database.
