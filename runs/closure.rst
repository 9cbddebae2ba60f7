Closure pass
============

This pass rebuilt the power grid, the clock tree's leaf clustering, the
flow's treatment of ``scan_en``, ``test_mode`` and the reset bypass, and
the flow's extraction, and put the post-route repair into the chain to the
final views. Stages ran with ``THREADS=8`` unless a section says otherwise.

Power grid
----------

The first grid dropped 9.49% on VDD and 14.11% on VSS in sign-off. The
drop was at least 16 mV everywhere, so the stack above the cells was at
fault and not only the distance to the bumps. Each macro reached the mesh
through one or two 0.12 um M5 straps per net, M6 and M7 carried narrow
straps with one or two cuts of 8 to 12 ohm at each crossing, and the M8 and
M9 straps of 1.6 um at a 21.6 um pitch spread each bump's 30 mA over about
5 ohm a square.

VSS dropped 50% more than VDD because of where the bumps fall, not because
of the grid. The four histogram macros in the south-west corner draw
53 mA, and the bump above them is a VDD bump. Their VSS current comes from
the two nearest VSS bumps, 43 um away, and the first grid's worst VSS
points (up to 98.8 mV) were all in that corner, while VDD peaked at
66.5 mV. The strap offsets, the followpin vias and the feed points were
checked and are the same for both nets.

Each attempt was judged on the placed database with OpenROAD's
analyze_power_grid, with the per-instance powers of the last sign-off run
(plus the specification's macro estimates), sign-off's layer and via
resistances and the feed points of the bump model. On the first grid this
analysis gave 9.18% and 13.66% on the placed block and exactly 9.49% on
VDD on the routed one, the figure sign-off gave, so it stands in for
sign-off before routing.

.. list-table::
   :header-rows: 1

   * - grid
     - change
     - VDD
     - VSS
     - worst place
   * - first pass
     - as routed in the first pass
     - 9.18%
     - 13.66%
     - VSS at the histogram macros (SW corner)
   * - 1
     - M5 0.216 um every 5.4 um, M6 0.608 um every 5.4 um, M7 0.608 um
       every 2.7 um, M8 and M9 2 um every 5.4 um, M5 over the macros every
       1.08 um
     - 1.07%
     - 1.96%
     - VSS hist0
   * - 2
     - grid 1 with M6 every 2.7 um
     - 0.87%
     - 1.78%
     - VSS hist0
   * - 3
     - grid 2 with M5 over the macros every 0.648 um
     - 0.83%
     - 1.72%
     - VSS hist0
   * - 4
     - grid 3 with M7 every 2.16 um
     - 0.80%
     - 1.62%
     - VSS hist0
   * - 5
     - grid 4 with M8 and M9 every 4.8 um
     - 0.73%
     - 1.44%
     - VSS hist0 (10.1 mV), VDD u_ls3 (5.4 mV)

Grid 5 is the one in ``flow/grid.tcl``. On its own floorplan, with the feed
points that ``scripts/power_sources.tcl`` derives, it reads 0.77% and 1.44%
on the placed block. The placed block counts 178 mW against the routed
block's 190 mW, so about 1.55% is expected on VSS after routing. A pad now
lands on three or four M9 straps of its net, since the straps are narrower
than the pad; the bumps themselves did not move. Sign-off's DRC deck, run on
the floorplan's GDS (grid only), found no violation in its 68 windows.

Flow changes before the tree
----------------------------

Three faults in the flow's view of the scan and test controls came up.

* The first pass timed ``scan_en`` from the registers' mean arrival, so its
  paths into the clock gates' SE pins, early in the tree, led the global
  route report at -45.8 ps and drew repair, although both sign-off modes
  hold ``scan_en`` constant. It now arrives at the clock's source edge for
  setup, and at the mean arrival for hold.
* ``test_mode`` was held low, so repair never buffered it and its SE pins
  read 0.85 ns of slew in sign-off. Setting it free in the SDC, as
  ``scan_en`` is, put ``core_rst_n`` in front of every register through the
  reset synchronizers' test bypass: the tree stage opened at -263.5 ps on the
  gates' ENA pins. It is now set free only while repair buffers its net in
  placement (four buffers and a resize). Done before the tie cells were
  split, that left 1,094 endpoints unconstrained, since the timer lost the
  new tie cells' constants, so it comes after them.
* A cut from ``scan_en`` and ``test_mode`` left their SE pins unconstrained,
  which the stage checks reject, so no exception is used.

Clock tree
----------

Sign-off's only clock-slew miss was a leaf 100 um across: the tree
builder clustered a gated branch's few, spread registers by the buffers'
load limit alone. The builder now clusters at most 20 sinks within 50 um.
On the same placement, with placement parasitics at the slow corner:

.. list-table::
   :header-rows: 1

   * - clustering
     - registers, balanced
     - with macros
     - after repair
   * - load limit (first pass settings)
     - 71.0 ps
     - 71.0 ps
     - not run
   * - 20 sinks within 50 um
     - 59.2 ps
     - 63.6 ps
     - 78.3 ps

Clusters of 12 within 30 um and of 10 within 20 um were worse on the
first pass's placement (62.5 and 83.9 ps against 57.7). Repair after the
tree moves registers and resizes them, which spread the arrivals again by
19 ps; the figure that counts is ``check_skew`` on the final layout.

Parasitics
----------

The flow's extraction counted each via as a square of the metal below it,
since the kit's LEF gives no via resistance, and ``flow/final.tcl`` never
read its SPEF back, so its final report had no wire parasitics at all. With
the platform's ``set_layer_rc -via`` values in the cut layers before
OpenRCX runs, the flow's SPEF of the first routed block equals sign-off's
apart from its date line. The worst ten setup endpoints at SS and hold
endpoints at FF then agree with sign-off's SPEF read into the flow to
0.01 ps (``u_mgmt.slot_data[29]`` -20.1 ps in both, against +73.6 ps with
the old SPEF and +366.1 ps without any). Hold paths from input ports read
about 1.4 ps better in the flow's two-corner session than in sign-off's
one-corner sessions.

Extracting inside the post-route repair's own session broke the router:
an ECO route on the first pass's database found 356,793 and, in another
run, 732,309 violations a third of the way through its first pass on nets
that were not touched. The repair now reads the routed database's SPEF,
which the final stage's script writes in a session of its own; with that
the same ECO route's first pass ended with 2,229 violations.

Global route
------------

.. list-table::
   :header-rows: 1

   * - layer
     - first pass usage
     - this pass usage
     - resource change
   * - M5
     - 7.54%
     - 12.59%
     - -12%
   * - M6
     - 17.39%
     - 23.36%
     - -40%
   * - M7
     - 0.55%
     - 3.51%
     - -56%

No overflow. The grid took 40% of M6 and 56% of M7, and the wire grew by
9% (576,104 um). Setup before repair read -169.9 ps (TNS -154.5 ns),
against -145.8 ps in the first pass; after repair with a 15 ps margin it
read -14.3 ps (TNS -134.0 ps) on four gate enables and two management
registers, and hold -16.0 ps at FF on macro read pins after the fill's
legalization. 63,321 cells, 6,586 HB delay cells, 1.5% SLVT, 51.0%
utilization.

Detailed route
--------------

``make route THREADS=12`` (commit 3a3c816) ended with no router
violation and no antenna violation: 458,570 um of wire and 672,025 vias,
against 417,997 um and 650,599 vias in the first pass. It took 2 h 3 min
and 38.1 GB, against 77 min and 27.7 GB: the first pass started at 15,052
violations and needed its first three passes to bring them under 2,200,
since the grid's M6 and M7 straps leave fewer tracks and the signal vias
to M6 and M7 must find room between their via arrays. A route of this
size therefore needs the machine to itself, which sets the pace of any
ECO that routes again.

Sign-off of the routed block
----------------------------

``signoff run signoff/mesite_tlm.toml -D final=build/mesite_tlm/7_route -j 8``
(not recorded) on the routed database, before the post-route repair:
24 checks passed, and DRC, LVS, routing, macros, power and crossings among
them. The figures that changed:

.. list-table::
   :header-rows: 1

   * - check
     - first pass
     - this pass
   * - IR drop, VDD
     - 9.49%
     - 1.19% (8.3 mV at a macro clock buffer, 126.4, 75.9)
   * - IR drop, VSS
     - 14.11%
     - 1.75% (12.3 mV at a macro clock buffer by the histogram macros)
   * - setup at SS
     - -20.1 ps, 17 endpoints
     - -40.5 ps, 26 endpoints (u_mgmt.slot_data)
   * - hold at FF
     - -5.9 ps
     - -7.2 ps, 7 endpoints (bank 0's macro read enable)
   * - clock-pin slew at TT
     - 75.1 ps, 9 pins
     - 155.96 ps, 30 pins (u_export leaves)
   * - port register skew at SS
     - within 44.4 ps
     - 66.5 ps, 7 of 776 registers
   * - data slew at SS
     - 109 to 149 test_mode SE pins
     - 36 pins, worst 0.374 ns
   * - wire
     - 417,997 um
     - 458,570 um
   * - power
     - 190.0 mW
     - 187.3 mW

The IR drop is closed with margin on both rails. The static analysis on
the placed block had predicted 0.77% and 1.44%; the routed block draws 9
mW more and its worst points moved from the macros to the macros' clock
buffers, whose current enters through the thin M1 and M2 rails.

The clock got worse. ``check_skew`` reads 128.8 ps at SS and 90.0 ps at FF
against 80 ps (79.1 and 47.6 in the first pass), and 30 clock pins read up
to 156 ps of slew at TT. The causes, found on the extraction, and the
repair are in the next section.

Setup lost 26 ps between global route (-14.3 ps after repair) and the
route. With the flow's extraction now equal to sign-off's, the flow's own
final report read exactly -40.5 ps on the same endpoint.

Post-route repair
-----------------

A first ``make eco THREADS=8`` on this database (timing only) fixed 14
slew violations with four buffers, brought setup to +10.0 ps in its own
view and added 41 hold buffers. Its route was stopped for memory. It left
the clock as it was, so the repair was widened to the tree before its route
was run again.

Clock tree on the extracted wires
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Grouped by clock gate, the extracted arrivals at SS lay within a
picosecond inside most gates, but the gates' means spread from 463.7 ps
(``u_ls1``'s own registers) to 551.1 ps (``u_export``). The leaf nets
themselves added little: the mean delay from a leaf buffer's input to its
sinks had a standard deviation of 7.6 ps over 1,006 leaves, against 25.4 ps
for the arrival at the leaf buffers. Two faults account for most of it:

* The tree stage had put up to five delay buffers after the gates that
  looked early on placement estimates (``u_export``, ``u_mgmt``,
  ``u_bank2``, ``u_ls3``). Routed, those branches were late.
* Leaf nets whose sinks lie on both sides of a macro column were routed
  round the macros. ``clknet_3_4__leaf_u_export.gclk_regs`` runs from its
  buffer at (203.8, 32.0) up over the bank macros to y = 90 um and back
  down to ``u_export.epoch_count[9]`` at (169.3, 41.4), since the store
  and bank macros from x = 175 to 201 um leave no gap below y = 77 um. M5
  over the macros is taken by the macro grid's straps. The far pins of such
  leaves read 140 to 160 ps of slew.

A global-route estimate does not serve to rebalance the tree: on
``6_grt.odb`` routed again it read the sinks 85.5 ps later than the
extraction on average, with a standard deviation of 21.4 ps, and unit by
unit from 16 to 130 ps later. The repair therefore mends the tree on the
routed database's own extraction before timing is repaired
(``flow/eco_clock.tcl``). Clock pins over 50 ps at SS get a sibling leaf
buffer among them, driven from the leaf buffer's input net; late gates
lose delay buffers from the front of their chain, and the tree builder's
delay buffers go where every sink below them is late; early gates get
BUFx4 delay buffers at their output; late SRAM clock buffers are driven
from higher up their gate's tree. Nets with changed pins are estimated from
the placement, and every other net keeps its extracted values.

The repair's own estimate of the core_clk arrivals at SS, from the run's
report (``build/mesite_tlm/reports/8_eco.txt``):

.. list-table::
   :header-rows: 1

   * - step
     - registers
     - SRAM clock pins
     - all sinks
   * - as routed
     - 459.3 to 588.2 (128.8)
     - 487.0 to 565.7 (78.7)
     - 128.8
   * - 30 new leaf buffers, 8 delay buffers removed
     - 459.3 to 539.9 (80.6)
     - 487.0 to 565.7 (78.7)
     - 106.3
   * - 14 delay buffers inserted
     - 474.0 to 539.9 (65.9)
     - 499.3 to 565.7 (66.4)
     - 91.7
   * - 12 SRAM clock buffers moved up
     - 474.0 to 540.7 (66.7)
     - 471.2 to 527.4 (56.2)
     - 69.5

The moved SRAM buffers' new input pins have no extracted wire, so their
early figures are optimistic. With the clock moved, setup read -68.5 ps and
hold -49.9 ps at SS (658 endpoints, most of them scan inputs between
branches). After repair with a 10 ps setup margin, buffer removal left out
(it needs global routes that a routed database read into a session does
not have), the repair's view read setup +0.8 ps and hold +3.8 ps at FF and
+3.2 ps at SS. 534 cells were added and 44 resized; 33,853 fill cells
were cleared and 16,667 nets unrouted.

That route (``make eco THREADS=12``) stopped 2 h 35 min in, in the
router's third pass with 2,201 violations left, on a flop's scan input
without an access point (DRT-1231, ``u_bank1.history_bytes[53]``). The
retry could not look the pin up, because the message and the database
escape the brackets and the script removed the escapes. Both are fixed:
the lookup takes the name as printed, and moved cells keep one free site on
each side while they are legalized.

The second run (commit 24e23b4) placed the same 534 cells (largest move
11.2 um) and unrouted 16,722 nets. Its router passes went as before:
22,933 markers after the first pass (44 min), 2,950 after the second
(57 min), and it stopped again on the same pin, 30 min into the third pass
with 2,184 markers left. The padding did not touch that flop, which is not
a changed cell. The retry unrouted the 114 nets around the pin and started
the router again from its first pass; it was stopped, since it could not
end within the session. On the repair's placed database (the same script
stopped before routing), the flop sits at (128.25, 58.32) um between
bank 1's macros, no cell the repair added or moved lies within 1 um of it,
and the router's own pin-access step (``pin_access``) completed with no
message about it.

Cause of DRT-1231
~~~~~~~~~~~~~~~~~

Read from ``7_route.odb`` (its access points and the wire of net
``_07054_``, decoded with OpenROAD's Python API) and from the router's
worker set-up in OpenROAD's published source: the scan input of the SDFHx1 has an M2 shape
from x = 128.717 to 128.840 um, its one access point is at x = 128.745 um,
and the kept wire of its net ends on that shape at x = 128.820 um, which is
gcell line 226 (gcells are 0.57 um). A router window takes in every pin
that a wire ends on inside it and stops when none of that pin's access
points lies inside. With windows of seven gcells offset by 0, -2 and -5
gcells in the first three passes (the published default schedule, not read
from this build), only the third pass has a window edge on line 226
(33 x 7 - 5), and the window east of it takes in the pin from the wire's
end without its access point. The first route
made that wire in a later pass and never set a window there again; the
repair's route kept it from the start, which is why both runs stopped on
the same pin at the same point and why a pin-access check before routing
saw nothing.

A scan of every kept wire for an end on a gcell line inside a pin of its
own net (``flow/eco_pins.tcl``) finds 84 such nets on ``7_route.odb``,
``_07054_`` among them, in 22 s. The functional ECO scripts remove those
nets' wires before their incremental routes. The post-route repair of the
base no longer keeps any wire: ``flow/eco_route.tcl`` removes every signal
wire and all fill from the repaired placement and routes it as the route
stage does (global route with the same layers and adjustment, fill with
decaps, detailed route). That choice was made before the cause was known,
from the measured run times: the incremental route's first two passes took
44 and 57 min against 22 and 39 min for the first route's, with about as
many markers. The repair stage was meant to route incrementally; the
full route of the repaired placement stands in its place, for the reasons
above.

Full route of the repaired placement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco THREADS=12`` (commit c6d685e): the repair took 9 min and placed
the same 534 added cells. ``flow/eco_route.tcl`` removed the wires of
64,652 nets and 58,174 decap and filler cells, global-routed with no
overflow (585,474 um), refilled and routed in 2 h 56 min at 39.6 GB peak:
22,520 markers after the first pass (44.7 min), 2,922 after the second
(49.0 min), 1,980, 80, 17, 15, 15 and none after the eighth. The router
did not stop. 462,475 um of wire and 684,347 vias. Passes ran slower than
the first route's on this machine (first pass 44.7 against 22.4 min).

``signoff run signoff/mesite_tlm.toml -D final=build/mesite_tlm/8_eco -j 8
--record`` on the database that commit c6d685e's scripts built: 25 checks passed (DRC, LVS, routing,
IR drop 1.19% and 1.76%, power 187.5 mW among them); electrical failed and
slack and clocks stayed open:

.. list-table::
   :header-rows: 1

   * - item
     - routed block (7_route)
     - repair's own estimate
     - repaired, routed in full (8_eco)
   * - core_clk spread at SS (check_skew)
     - 128.8 ps
     - 69.5 ps
     - 105.1 ps (471.7 to 576.9)
   * - core_clk spread at FF (check_skew)
     - 90.0 ps
     - not estimated
     - 87.1 ps
   * - clock-pin slew at TT
     - 155.96 ps, 30 pins
     - under 50 ps at SS
     - 136.46 ps, 15 pins (u_bank3.slot_packets[63])
   * - port register skew at SS
     - 66.5 ps, 7 of 776
     - not estimated
     - 51.3 ps, 84 of 776
   * - setup at SS
     - -40.5 ps, 26 endpoints
     - +0.8 ps
     - -59.2 ps, 122 endpoints (u_hist3.result[46] to u_mgmt.slot_data[110])
   * - hold at FF
     - -7.2 ps, 7 endpoints
     - +3.8 ps
     - -32.3 ps, 192 endpoints (mgmt_out_tready to u_export's out_last)
   * - data slew at SS
     - 36 pins, 0.374 ns
     - repaired
     - 93 pins, 0.447 ns (hold buffers' outputs among them)
   * - output capacitance
     - within limits
     - repaired
     - _54419_/Y 26.6 fF against 23.0 fF

The full route undid most of what the clock mending had estimated. The
repair kept the extraction of every clock net it did not edit, but the
full route laid all of them again. Read on the new extraction (own
scripts, not committed):

* The gated branches' means now spread from 494.9 ps (ungated registers)
  to 563.6 ps (``u_bank0``, 531.6 ps on the first route). Bank 0's clock
  gate, an ICGx1, drives a net of 16 fF whose far end sees 202 ps of slew
  at SS, so the gate's stage takes 100.7 ps.
* The sibling leaf buffers sit among the far sinks they took over, so the
  parent net now runs round the macro column to them: ``clock_split_16``
  for ``u_export.epoch_count[9]`` is reached 94 ps after its parent leaf
  buffer, whose net grew to 53 fF; that register is still the latest sink
  (576.9 ps).
* 93 pins miss the data slew limit at SS, among the worst the output of
  the hold buffer ``hold15032`` (0.444 ns); these were not read further.

On this database ``check_cells`` passed (SLVT 1.5%, 969 cells; utilization
51.1%), ``scan_shift`` passed on all eight chains, and ``power_ratio``
read 14.61% (3.73 mW idle, 25.49 mW workload at TT) against 15%;
``fourstate``, ``power_sources``, ``bench_assertions``,
``copy_slot_proof`` and every ``test_`` failing case of ``make signoff``
passed; ``check_skew`` failed as above.

A second run of the same clock mending on this extraction, stopped before
placement, made the spread worse in its own estimate (105.1 to 113.4 ps):
it removed delay buffers on late branches and then could not raise the
early ones past the late tail, which comes from the two faults above and
not from delay chains. Mending the tree needs the leaf buffers placed by
the parent's side of the macro column and a stronger or nearer clock gate
for bank 0, judged on an extraction with only the changed nets routed
again.

Touch-up on the final extraction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/eco_touch.tcl`` (``make touch``, scripts of commit 3066fb3, run on
the checkout of 59823d4) repairs setup, hold, slew and capacitance on the
final database's extraction with the clock tree kept, and routes only the
nets on changed cells and those of kept wires that end on a pin on a gcell
line. Stopped before placement on ``8_eco``, it read setup +0.6 ps at SS
and hold +5.0 ps at FF and +4.0 ps at SS in its own view, with 368 cells
added and 117 resized (15 slew buffers, 46 hold buffers, 123 cells
resized in setup repair). A first route was stopped in its third pass.

Run to the end (``make touch THREADS=12``), it took 9,905 s and 40.9 GB:
the detailed route 2 h 32 min, in passes of 41.7, 44.7, 28.4 and 36.9 min
(6,083, 2,465, 2,404 and 14 markers) and a last one of 21 s to 0 markers,
and the repair, placement, pin access and writing the rest. It removed 27,236 fill
cells around the changes and the wires of 1,047 nets. So an incremental
route of a thousand nets costs on this block about as much as a full one
(2 h 45 min for ``8_eco``'s detailed route). ``make final`` then made
``9_touch``'s extraction and report, which ``make`` now takes as the
final database (``FINAL`` in the Makefile).

.. list-table::
   :header-rows: 1

   * - figure
     - ``8_eco`` (sign-off)
     - touch-up's own view
     - ``9_touch`` (sign-off)
   * - setup at SS
     - -59.2 ps, 122 endpoints
     - +5.1 ps after setup repair
     - -60.8 ps, 21 endpoints (u_hist3.result[46] to
       u_mgmt.slot_data[110]), -0.335 ns in all
   * - hold at FF and SS
     - -32.3 ps at FF, 192 endpoints
     - +5.0 ps at FF, +4.0 ps at SS
     - met (flow: +4.0 ps at FF, +3.9 ps at SS)
   * - data slew at SS
     - 93 pins, worst 0.447 ns
     - repaired (43 nets)
     - 24 pins, worst 0.373 ns (_80047_/A, net of place5480)
   * - output capacitance
     - _54419_/Y 26.6 fF against 23.0 fF
     - repaired
     - met

Hold and capacitance closed; setup did not, although the repair's view
read +5.1 ps. The cause was found by running the touch-up's repair again
on ``8_eco`` in a session of its own (same settings, same result: 123
cells resized, 11 pin swaps, 3 clones) and timing the worst path after it:

* Before the repair no driver is partly annotated; after its slew and
  setup repairs 39 drivers are. A pin swap moves a net to another pin of
  the same cell, and the extraction's network has no node for the new pin,
  so the net loses its wire resistance to that pin while keeping its
  capacitance.
* On the worst path ``net4024`` (32.5 fF, driven by a BUFx3) moved from
  ``_52894_/A2`` to ``A3`` when that gate was swapped and resized. Its
  106 ps of wire delay and the 322 ps slew at the far pin dropped out of
  the repair's view, so the path read +83.2 ps instead of about -52 ps.
  The routed result still carries that wire.

The touch-up must therefore time on complete parasitics: either no pin
swaps or clones on annotated nets, or every net it changes estimated again
before it is judged.

The 24 slew pins have two causes, read on ``9_touch`` with its extraction:

* The slew repair judges a net by its driver. ``place5480`` (BUFx2) drives
  its five-pin net at 248 ps, and the wire's resistance raises its far
  pins to 373 ps; of seven violating pins read, six had drivers under the
  limit.
* The touch-up allowed hold buffers from its start, and the slew repair
  used eleven of them as wire repeaters; ``wire16224`` (HB1xp67) drives at
  351 ps itself.

``flow/eco_touch.tcl`` now sets the placement estimate before it reads the
extraction, so that each net the repair changes is estimated again, repairs
setup without pin swaps or clones, repairs slew 30% under the limit, and
allows hold buffers only in the hold repair. Stopped before placement on
``8_eco`` (``TOUCH_PLAN_ONLY``), the first two changes alone left no driver
partly annotated; their setup repair (43 cells resized, 38 of them to a
lower threshold, 7 buffers) reached +5.3 ps, and the hold repair that
follows (36 buffers, hold +5.0 ps at FF and +4.0 ps at SS) took setup back
to 0.0 ps at SS. With slew margins of 0, 20 and 30% the view kept 17, 2 and
0 pins over the slew limit (43, 123 and 210 nets repaired); the committed
version (30%) plans 495 cells added and 82 resized in 151 s, with setup 0.0
ps, hold +5.0 ps at FF and no pin over the slew limit in its view. So even
an honest view has no margin for what the route adds: the worst path carries
two hold buffers (191 ps) that an earlier hold repair put between
``u_hist3.result[46]`` and a buffer that fans out to six pins, so that all
six branches pay for them. Timed through each of the six on ``9_touch`` at
FF, the histogram RAM's ``wdata_in[46]`` holds by 72.0 ps with them (an
estimate: the RAM's timing view is typical only) and the
other five by 121 to 333 ps, while the branch to ``u_mgmt.slot_data[110]``
misses setup by 60.8 ps: the delay belongs on the RAM's branch alone. This
version has not been routed; ``9_touch`` was made by the earlier one.

The three clock edits of the next section were also tried inside the
touch-up's plan (the version before the slew margin), before the repair (own script, not committed; the nets they change
estimated from the placement). They moved the spread from 105.1 to
102.6 ps, not to the 89.3 ps estimated below: on the placement estimate the
three egress registers, now driven one level higher, arrived at 458.4 ps
(114 ps earlier, where the estimate below gave 41 to 49 ps) and bank 0's
SRAM clock pins at 459.6 ps, so both became the new early end. The
estimate reads clock nets early, as the repair's estimate of 69.5 ps did
before the full route; judging clock edits needs the changed clock nets
routed and extracted, not estimated.

Second touch-up
~~~~~~~~~~~~~~~

Two more changes went into ``flow/eco_touch.tcl`` (commit 0d28569), judged
in plan runs on ``8_eco`` (``TOUCH_PLAN_ONLY``, 4 threads, own build
folder) before the route:

* The hold repair keeps the setup margin (``-setup_margin`` on the hold
  repair as well), and the margin is 15 ps. The plan's setup repair ends at
  +15.1 ps and the hold repair (21 buffers) leaves it there; before, the hold
  buffers took +5.3 ps back to 0.0 ps.
* A leaf buffer with a register clock pin over 60 ps at SS on the extraction
  moves to the centre of its pins, so that the long wire is its input net's,
  which the global router keeps on the clock layers, and its level in the
  tree is unchanged. Three leaf buffers move: ``clknet_2_1__leaf__48594_``'s
  BUFx12 by 20.4 um (14 pins, worst 138.7 ps), ``clknet_2_1__leaf__48595_``'s
  by 24.2 um (4 pins, 63.6 ps) and ``clknet_leaf_39_u_bank1.gclk_regs``'s by
  5.4 um (1 pin, 73.4 ps). With a target of 50 ps six moved, the moved
  registers became the tree's early end (spread 105.1 to 112.6 ps); at 60 ps
  the spread stays 105.1 ps in the plan's view.

The plan: 502 cells added, 118 resized, 3 moved; setup +15.1 ps at SS, hold
+5.0 ps at FF and +3.7 ps at SS, no driver partly annotated, no data pin
over the slew limit, 3 register clock pins over 60 ps at SS on the placement
estimate. ``make touch THREADS=12`` then ran it to the end:

it took 9,625 s and 41.1 GB. The detailed route took 2 h 28 min, in
passes of 40.3, 48.1, 34.9 and 23.7 min (7,703, 2,556, 2,453 and 23
markers) and a last one of 1.0 min to 0 markers; 34,290 fill cells were
removed around the changes and the wires of 1,356 nets. ``make final`` and
``make gds`` then made its extraction, report and GDS. The sign-off run on
it (recorded in ``runs/signoff.csv``) ended SIGNOFF OPEN with 26 checks
passing and slack and clocks open; a trial run before it, in a folder of
its own, had shown the pending row for data slew stale. Its figures:

.. list-table::
   :header-rows: 1

   * - figure
     - first ``9_touch`` (sign-off)
     - plan's own view
     - second ``9_touch`` (sign-off)
   * - setup at SS
     - -60.8 ps, 21 endpoints, -0.335 ns
     - +15.1 ps
     - -41.4 ps, 38 endpoints, -0.386 ns (u_mgmt.address[6] to
       u_mgmt.slot_data[116])
   * - hold at FF and SS
     - met (+4.0 and +3.9 ps)
     - +5.0 ps at FF, +3.7 ps at SS
     - -2.6 ps at FF on 3 endpoints (u_bank1.read_bytes[6], [5], [3]),
       4.7 ps in all; met at SS (flow: +4.8 ps)
   * - data slew at SS
     - 24 pins, worst 0.373 ns
     - no pin over
     - met
   * - clock-pin slew at TT
     - 136.86 ps at 15 pins
     - 3 register clock pins over 60 ps at SS (estimate)
     - 66.9 ps at 1 pin (u_bank1.result_bytes[11])
   * - port registers' skew
     - 53.7 ps SS, 48.8 ps TT, 44.8 ps FF
     - not measured
     - 48.9 ps SS, 44.6 ps TT, met at FF (limit 44.4 ps)
   * - core_clk spread (``make check_skew``)
     - 105.4 ps SS, 87.0 ps FF
     - 105.1 ps SS
     - 101.4 ps SS, 84.1 ps FF

Data slew now meets its limit and 14 of the 15 slow clock pins are gone;
the leaf buffer of ``u_bank1.result_bytes[11]`` moved 5.4 um and its pin
went from 64.8 to 66.9 ps. Setup improved by 19 ps but still misses, and
hold at FF, met before, now misses. Both misses come from nets that the
touch-up estimated from the placement although the route makes them much
longer, read with a timing session on ``9_touch`` and its extraction and
with the plan run repeated on ``8_eco`` (own scripts, not committed):

* Setup. The plan's worst path to ``u_mgmt.slot_data[116]`` ran through
  ``place4827`` and ``_52770_/A1`` and arrived at 1263.5 ps; the routed
  worst path to it runs through ``place4830`` (BUFx24, 59 loads, 69.0 fF)
  and ``_52769_`` and arrives at 1413.5 ps. On both, ``_52777_`` (resized
  by the touch-up from AO32x1 to AO32x2) drives ``_21374_``, whose pins lie
  41 um apart (Manhattan) but whose routed wire is 127.7 um on ``8_eco``
  and 127.0 um on ``9_touch``: the plan's estimate gave it 8.3 fF, the
  extraction 24.5 fF, with 48.9 ps of wire delay and the slew at
  ``_52778_/C`` raised from 210 to 248 ps. The placement estimate replaces
  the extraction of every net on a resized cell, although a resize keeps
  the pins' names and the extraction stays valid; so each resize on a net
  that the route detours hides the detour.
* Hold. ``clkbuf_leaf_39_u_bank1.gclk_regs``, one of the moved leaf
  buffers, shares its input net ``clknet_2_0_0_u_bank1.gclk_regs`` with
  ``clkbuf_leaf_0_u_bank1.gclk_regs``, whose registers are the three
  endpoints. The plan estimated that net at 11.8 fF with no wire delay to
  ``clkbuf_leaf_0``'s input (hold +33.9 ps on ``read_bytes[6]``); routed
  again, it has 37.4 fF and 23.1 ps of wire delay at FF, so those registers'
  clock arrives later than the hold repair saw.

A plan run with global-route estimates instead of placement estimates
(``estimate_parasitics -global_routing`` after the incremental global
route starts, the extraction read over it) stopped in the slew repair's
legalization (DPL-0036), because the fill cells still occupy the rows at
that point. Either such a run removes the fill before its repair, or the
touch-up reads the extraction again, after each repair step, for the nets
whose pins did not change (those of cells only resized), so that the
extraction and not an estimate times them; and clock nets are not changed
on an estimate at all.

The second way was tried in a plan run on ``8_eco`` (own script, not
committed): after each setup repair step, every net whose pins the repair
had not changed is read again from the extraction and only the others keep
the placement estimate. Read so, the first setup repair's +15.1 ps becomes
-44.9 ps, close to the routed -41.4 ps, which confirms the cause. The
next two setup passes, each followed by the same reading, reached -33.8
and -15.8 ps; after a fourth pass and the hold repair the same reading gave
setup -18.0 ps and hold -14.8 ps at FF, where the hold repair's own view
had +5.0 ps; 507 cells added and 137 resized. So the resizer, judging each resize on estimated nets, does not
converge this way in a few passes, and the hold figure after the reading is
not yet understood. Not routed.

Why the clock leaves stay slow
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Read on ``8_eco`` (its database, its extraction and the recorded sign-off
run's sink latencies) with OpenROAD's Python and Tcl interfaces, own
scripts, not committed:

* The global router keeps clock nets on M4 to M7 only when they drive no
  register: its layer range for clocks applies to non-leaf clock nets, and a
  leaf net takes the signal range, M2 to M7. Of the 1,166 leaf clock nets'
  wire, 6.9 mm lies on M2 and 8.8 mm on M3 against 3.7 mm on M4 to M7, while
  the 929 other clock nets lie almost wholly on M4 and M5 (0.6 mm of 9.6 mm
  below M4; here a leaf net is one that reaches a register). The platform's
  wire resistance is 46 and 36 ohm/um on M2 and M3 against 20 on M4 and M5
  and 12 on M6, so a leaf net that detours is slow. The first route's guides
  show the same: the guide of ``clknet_leaf_21_u_bank1.gclk_regs`` has 31
  boxes on M2, 14 on M3 and one on M4.
* 14 of the 15 clock pins over 60 ps at TT are on one leaf,
  ``clknet_2_1__leaf__48594_``: its BUFx12 (and its dummy load) stand at x =
  219 um, west of bank 3's packet macro (222.1 to 230.4 um), while its 14
  registers stand east of it (235 to 240 um). The net runs round the macro
  on 24 um of M2 and 77 um of M3, 4.4 kohm in all; the driver's output slew
  is 25 ps and its far pins see 138.7 ps at SS. The 15th,
  ``u_bank1.result_bytes[11]`` (64.8 ps at TT), is on a leaf of four
  registers with 93 um of M2 and M3.
* The port registers' skew (51.3 ps at SS) comes from three registers alone:
  ``u_export.epoch_count[9]``, ``u_egress.out_last`` and
  ``u_egress.out_valid`` sit on the sibling leaf buffers ``clock_split_16``,
  ``_18`` and ``_20``, driven from ``clknet_2_2_0_u_export.gclk_regs``, a
  net of 243 um with seven loads; its far ends see 138 to 146 ps of slew and
  are reached 42 to 45 ps after the net's driver. Without these three the
  port registers span 471.7 to 539.1 ps (33.7 ps half-range).
* The late end of the spread is bank 0's whole tree (764 registers, 556.1 to
  573.5 ps, and its four sub-gates at 554 to 561 ps). Bank 0's clock gate
  (an ICGx1 at x = 126 um) drives both its register tree's delay buffer
  beside it and its macro branch's buffer 36 um away, a net of 103 um; the
  gate's output slew is 210 ps and its stage takes 98 ps at SS, against 45
  ps for bank 1's gate, whose net is 22 um.
* The early end is five leaves of the ungated register tree (100 registers
  at 471.7 to 481.1 ps).

Estimated effect of three edits on ``8_eco`` (own script, not committed).
The gate's resize was timed on the extraction as it stands; the other rows
move each sink's extracted latency by the change of its placement-estimate
latency, which does not see detours, so the moved leaves' gain is
understated:

.. list-table::
   :header-rows: 1

   * - edit
     - effect at SS
   * - bank 0's gate ICGx1 to ICGx2 (ICGx3, ICGx4)
     - bank 0's registers 51 ps (67, 74) earlier
   * - ``clock_split_16``, ``_18``, ``_20`` driven from
       ``clknet_0_u_export.gclk_regs``
     - those registers 41 to 49 ps earlier, the rest of ``u_export``'s
       tree 9 ps later
   * - the BUFx12 of ``clknet_2_1__leaf__48594_`` and its dummy load,
       and the leaf buffer of ``u_bank1.result_bytes[11]``, placed among
       their registers
     - its registers lie in a box of 5 by 20 um; the net's 105 um of
       wire round the macro are no longer needed
   * - all three
     - spread 105.1 to 89.3 ps (latest now bank 3's leaves 29 to 33 at
       553 to 561 ps); port registers' half-range 50.3 to 33.7 ps

Shifting bank 0 by 50 ps also moves every path into and out of it, so the
edits belong before a timing repair, as in the post-route repair, and not
after it.

DRC windows
-----------

Sign-off's DRC ran its 68 windows of 338 on this layout with no violation.
A second draw, ``signoff run --only drc --seed 1`` on the same GDS, ran 68
other windows and passed too (0 violations; 394,575 markers in the 19 rule
classes that stock blocks also break, which sign-off does not judge). So
136 of the 338 windows have been checked; the rest have not.

On the final database ``10_vt`` the recorded sign-off run's DRC passed on
its 68 windows, and ``signoff run --only drc --seed 2`` (own folder, 461 s)
passed on the 68 windows of that draw (0 violations; 401,836 markers in the
19 unjudged rule classes). Which windows the two draws share was not read.

Threshold-voltage swaps on the route
------------------------------------

The kit's three flavours of each cell (RVT, LVT, SLVT) share one layout on
every routing and cut layer; their LEFs differ only in the implant layers.
A cell that changes flavour keeps its place, its pins and its wires, so a
change of flavour needs no route and leaves every net's extraction valid.
One swap on ``9_touch`` showed the reach: ``_52777_`` (AO32x2, RVT) to SLVT
moved the worst setup path from -41.4 to +29.5 ps, and the net ``_21374_``
kept its extracted 23.46 fF (own probe script, not committed).

``flow/eco_vt.tcl`` (``make vt``) makes that a stage on the routed
database, timed on its own extraction with the flow's constraints. It
first checks that both flavours of a cell have the same pin and
obstruction shapes outside the implant layers, and then:

* gives a faster driver to each clock net whose register or SRAM clock pins
  exceed 62 ps at SS, and to each net inside the tree over 130 ps (the
  clock gates of banks 0 and 3 drove 211 and 187 ps);
* balances the tree one cell at a time: a tree cell whose whole subtree
  lies at the late end becomes one step faster, one at the early end one
  step slower, and the first change, from the root down, that lowers the
  excess over a 72 ps spread and a 40 ps port-register offset at SS and FF
  stays;
* mends setup at SS to +8 ps by making the slowest cell of the worst path
  faster, and hold at FF and SS to +4 ps by making a path's cells slower
  while setup through the cell stays over 8 ps (2 ps where no cell fits,
  and any setup for a register whose QN drives the endpoint directly, a
  scan hop, after which setup is mended again).

Three plan runs on ``9_touch`` (``VT_PLAN_ONLY``, own build folders) set
the details. With a slew step at 70 ps over every clock net, buffers inside
the ungated tree were made faster and its early end came earlier (465.7
ps). Counting only sink pins at 62 ps left bank 0's gate at 211 ps and the
tree stopped at a 79.7 ps spread, since a 20 ps guard kept the gate from
being a candidate; the guard is now 5 ps and the tree's inner nets have
their own 130 ps step. The first runs left two scan hops from the export
unit into bank 3 (QN straight to SI) 7.2 ps under hold at SS, because the
path's only cell, the launching register, was not offered; a timer name
with brackets (``u_export.issue_count[9]``) also did not match the
database's escaped name.

``make vt THREADS=4`` on ``9_touch`` then wrote ``10_vt`` in 477 s (2.2 GB):
19 leaf and 12 tree swaps, 47 setup swaps, 9 hold swaps, 86 cells changed
(30 clock-tree cells LVT to SLVT and one LVT to RVT; among the data cells
35 LVT to SLVT, 10 RVT to LVT, 8 LVT to RVT). The tree's steps in order:
``clkbuf_leaf_10_core_clk``, the export gate and its three delay buffers,
four delay buffers and a register-tree buffer on the export and bank
branches to SLVT, and the ungated tree's first delay buffer
``delaybuf_101_core_clk`` to RVT. ``make final`` and ``make gds`` made its
extraction and GDS. A sign-off run on it (``try11``, own folder, not
recorded) and the project's own checks gave:

.. list-table::
   :header-rows: 1

   * - figure
     - ``9_touch`` (recorded sign-off)
     - ``10_vt`` (trial sign-off, own checks)
   * - setup at SS
     - -41.4 ps, 38 endpoints
     - +8.0 ps (the flow's final report: +8.0 ps)
   * - hold at FF, SS, TT
     - -2.6 ps, +7.1 ps, n/a
     - +5.1 ps, +6.4 ps, +8.9 ps
   * - shift mode
     - setup +4.54 ns, hold -2.6 ps at FF
     - setup +4.56 ns, hold +5.1 ps at FF
   * - port registers' offset from the mean
     - 48.9 ps SS, 44.6 ps TT (limit 44.4 ps)
     - 39.5 ps SS, 32.1 ps TT, 35.1 ps FF
   * - core_clk spread (``make check_skew``)
     - 101.4 ps SS, 84.1 ps FF
     - 76.7 ps SS, 65.4 ps FF (limit 80 ps)
   * - clock-pin slew at TT
     - 66.9 ps at 1 pin
     - 65.1 ps at the same pin, ``u_bank1.result_bytes[11]``
   * - idle to workload power (``make power_ratio``)
     - 14.62%
     - 14.64% (3.74 / 25.53 mW)
   * - SLVT share (``make check_cells``)
     - 1.6%
     - 1.7% (1,091 cells)
   * - power, IR drop
     - 187.5 mW, 1.19% / 1.76%
     - 187.5 mW, 1.77% worst rail

The recorded sign-off run on ``10_vt`` (``runs/signoff.csv``, commit
f6cc2cd) gave the same figures: SIGNOFF OPEN, 27 checks passing, clocks
open on the one clock pin below. Every other check of the trial passed (DRC on 68 windows, LVS, routing,
equivalence, gate-level simulation, crossings, electrical, mutants, bench,
coverage); the pending rows for setup, hold and port skew were stale, and
``record`` flagged the setup figure's change against the recorded run.
The one pin left over 60 ps sits at the far end of a four-register leaf
with 93 um of M2 and M3, where the faster leaf buffer gained 1.8 ps: the
slew there is the wire's.

Split of the last slow clock leaf
---------------------------------

``flow/eco_leaf.tcl`` (``make leaf``) takes each register clock pin over
66 ps at SS on ``9_touch`` off its leaf and gives it a leaf buffer of the
same kind beside it on the same parent net, then routes the split leaf's
nets again as the touch-up does (fill cleared around the change, the cell
legalized with the rest locked, the wires of the changed nets and of kept
wires ending on a gcell line removed, incremental global and detailed
route). On ``9_touch`` it found the one pin (75.5 ps at SS) and added
``leaf_split_0`` (BUFx8), 0.6 um from its ideal spot. The chain was to be
``9_touch``, ``10_leaf``, then the swaps on ``10_leaf``'s extraction.

Its detailed route (8 threads) ran its first pass at about 7 min for each
tenth of the die and stood at 70% with 835 markers after 46 min, at 35.8 GB.
Its remaining passes and a sign-off run could not end within the time left,
so the run was stopped and the stage kept out of the chain: the final
database stays ``10_vt``. The stage also removes the wires of every kept
net that ends on a pin on a gcell line, as the touch-up does, so the route
had more nets to lay than the split's three; how many, and where the
markers lay, was not read before the run was stopped. The first pass went
through the die at about the touch-up's pace (40 min at 12 threads there)
although far fewer nets were open, so a route of this kind costs about an
hour here before its repair passes.

After the recorded sign-off of ``10_vt`` the same stage ran again at 12
threads (commit f6cc2cd's scripts, with the chain to ``11_vt`` in a
scratch copy of the Makefile). Its first pass ended after 36 min with
1,531 markers (peak 38.6 GB); the second pass went at the same pace (10%
in 3.5 min). With two or more such passes, then the swaps, the extraction
and a sign-off run of 35 min to come, it could not end within the session,
and it was stopped 3.5 min into the second pass. The cost lies in the
router's passes, which went over the whole die at the touch-up's pace
although the split changes three nets; the next try could route the split
leaf without removing the wires of other nets, or make the split part of a
stage that routes anyway.

A probe on ``9_touch`` (the stage's script up to its incremental global
route, then a count of the signal nets without wires; own probe script, not
committed) read 66 nets to route with the step that removes wires ending
on pins on gcell lines and 3 without it: the old leaf, its parent and the
new leaf's net. The third run (commit f985b0d, 12 threads) therefore kept
those 63 nets' wires. Its first pass still took 30.5 min and ended at
1,287 markers, 424 of them M1 and 838 M2 spacing, about the second run's
first pass (424 and 845), so these markers are not the new nets'. The
router's published source (``FlexDR::main``) runs its first three passes,
when the nets come with wires, in a mode that routes only the nets without
wires, so those passes cannot clear markers on kept wires; the second pass
ended at 1,272. In the third pass the router stopped on
``u_ls3.write_valid$_SDFF_PN0_/SE`` (DRT-1231), a pin of one of the kept
nets, after 75 min, and ``eco_route`` started over with the wires of 129
nets around it removed. That start was stopped, the step went back in
(commit 24c3273) and the fourth run started from the top.

The fourth run (``make leaf THREADS=12``) ended in 9,355 s at 40.5 GB peak:
one buffer added (``leaf_split_0``), 415 fill cells removed and 453 placed
back, 65 nets unrouted; router passes 1,531, 1,274, 1,277, 9 and 0
markers; no antenna violation. Most of its time went into the three passes
that could not clear the markers found on the kept wires. A comparison of
each net's wires between ``9_touch`` and ``10_leaf`` (own probe script, not
committed) finds 1,224 nets changed, 778 of them clock nets: 666 of the
1,601 nets on BUFx12 pins and 213 of the 798 on clock-gate pins, against
0.4% to 2.7% of the nets on the most common data cells. So the markers that the router finds
on reading a routed database back lie mostly on the clock tree's nets,
and its fourth pass, the first that may reroute kept wires, rerouted
them. Why the router's own last pass left them clean and its next reading
does not was not found.

``make vt`` then ran on ``10_leaf`` and its extraction (``make final`` with
``FINAL=build/mesite_tlm/10_leaf``: setup -41.6 ps at SS, hold +2.7 ps at
FF). It wrote ``11_vt`` in 615 s: 18 leaf and 12 tree swaps (spread 92.9
to 74.4 ps at SS and 83.3 to 67.6 ps at FF, port registers at most 35.9 ps
and 36.1 ps from the mean), 47 setup swaps (+8.1 ps at SS) and 7 hold
swaps (+5.2 ps at FF, +4.5 ps at SS); 82 cells changed flavour. The flow's
final report on ``11_vt`` reads setup +8.2 ps at SS and hold +5.2 ps at FF
and +1.4 ps at SS.

``make final``, ``make gds`` and ``make picture`` followed on ``11_vt``,
and the chain to the final database became ``9_touch``, ``10_leaf``,
``11_vt`` (commit 09d103c). With the clock-pin slew row taken out of
signoff/pending, the recorded sign-off run on ``11_vt``
(``signoff run signoff/mesite_tlm.toml -D final=build/mesite_tlm/11_vt
-j 8 --record``, 2,545 s for its longest check) ended SIGNOFF PASS: 28
checks pass, the others not applicable (frozen, antenna, rebuilt, levels,
faults, record).

.. list-table::
   :header-rows: 1

   * - figure
     - ``10_vt`` (recorded sign-off, f6cc2cd)
     - ``11_vt`` (recorded sign-off, own checks)
   * - setup at SS, TT, FF
     - +8.0, +128.5, +174.3 ps
     - +8.2, +126.1, +173.0 ps
   * - hold at FF, TT, SS
     - +5.1, +8.9, +6.4 ps
     - +5.2, +6.5, +1.4 ps
   * - shift mode setup at SS
     - +4.56 ns
     - +4.56 ns
   * - clock-pin slew at TT (limit 60 ps)
     - 65.1 ps at ``u_bank1.result_bytes[11]``
     - 49.2 ps at ``u_export.beat_index[3]``, no pin over
   * - port registers' offset from the mean, SS / TT / FF (limit 44.4 ps)
     - 39.5 / 32.1 / 35.1 ps
     - 30.1 / 33.5 / 36.1 ps
   * - core_clk spread (``make check_skew``), SS / FF (limit 80 ps)
     - 76.7 / 65.4 ps
     - 74.4 / 66.1 ps
   * - IR drop VDD / VSS (limit 2%)
     - 1.20% / 1.77%
     - 1.20% / 1.77%
   * - power (estimate: typical-only macro models)
     - 187.5 mW
     - 187.5 mW
   * - idle to workload power (``make power_ratio``)
     - 14.64%
     - 14.62% (3.73 / 25.52 mW)
   * - SLVT share (``make check_cells``)
     - 1.7% (1,091 cells)
     - 1.7% (1,085 cells)
   * - DRC
     - 0 on 68 windows (and 68 more with ``--seed 2``)
     - 0 on 68 windows

Every own check and its failing case ran on ``11_vt`` and passed
(check_skew, power_sources, scan_shift, fourstate, check_cells,
power_ratio, bench_assertions, copy_slot_proof and the eleven ``test_``
targets). Hold at SS fell from +6.4 to +1.4 ps: the swaps mend hold to
+4 ps on the flow's own timing, and the flow's final report on ``11_vt``
already read +1.4 ps at SS, so the margin is thin but real in both views.
The DRC draw with ``--seed 2`` was not repeated on ``11_vt``.

Not done in this pass
---------------------

* A tree with room for the ECOs' flops: the spread on ``11_vt`` is 74.4 ps
  at SS, within the 80 ps limit but over the 70 ps aimed at; the swaps'
  own target of 72 ps was not reached, as no further single swap lowered
  the excess.
* ``make signoff`` from a clean checkout. The stages ran one by one from
  the committed scripts. The chain holds four detailed routes: the route
  stage's (2.1 h on the machine that ran it), the repair's full route
  (2.9 h for its stage here), the touch-up's (2.7 h here) and the leaf
  split's (2.6 h here), so that a clean run with sign-off does not finish
  within eight hours. An incremental route costs here about as much as a
  full one, even for three nets, since the router's first three passes
  sweep the whole block without clearing the markers it finds on the kept
  wires; one route goes only if one stage goes: the repair, the touch-up
  and the leaf split would become one stage, repairing on the first
  route's extraction with the timing views above and routing once.
