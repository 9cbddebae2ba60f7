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

On ``8_eco`` the second level's hold repair runs because paths through its
new logic miss hold (-42.4 ps before, +21.8 ps after), and the resizer then
also repairs the base's own hold misses (-32.3 ps at FF on 192 endpoints in
the base's sign-off), so it adds 493 buffers and the level would miss its
goal of at most 200 cells added or moved. That count falls back once the
base meets hold. The ten gates that ECO 2 removes carry the same names on
this base as on the first one, so its configuration's except list stands.
The ECO 1 plan removes the wires of 225 nets, those of kept wires that end
on a pin on a gcell line included (``flow/eco_pins.tcl``).
