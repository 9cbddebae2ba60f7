ECO levels
==========

Plan runs of the two ECO layout scripts (``make eco1_plan``,
``make eco2_plan``), stopped before the detailed route, and sign-off's
frozen check on their databases. No ECO database has been routed.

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
