=============================
Mesite-TLM integration notes
=============================

Mesite-TLM is delivered as one flat hard block for each quadrant of the
switch. These notes list what the quadrant owner must provide around it.
Port functions, formats and registers are in the interface description,
cycle behaviour and derivations in the design specification.

Clocks
======

* ``core_clk`` runs at 1.125 GHz (888.9 ps). Every port except the
  timestamp interface is timed against it.
* ``ts_clk`` runs at 250 MHz and is asynchronous to ``core_clk``. Only
  ``ts_tod`` and ``ts_epoch`` are timed against it.
* ``ts_clk`` may be absent while ``ts_rst_n`` is low, as long as it runs
  for the last 8 cycles of the reset. Counting, management and TICK
  responses go on, and a TICK stays pending until the crossing runs.
* In scan shift both clocks run at 10 ns, with ``scan_en`` and
  ``test_mode`` high.

Port budgets count from the mean arrival of the clock at the block's
registers. The block's own tree sits between its clock pin and those
registers, so the quadrant must balance its launching and capturing flops
to that mean arrival, not to the clock pin. The figure is reported by the
block's clock-tree stage once it is built.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Budget outside the block
   * - ``ev*`` event lanes
     - west
     - input 355 ps
   * - ``smp*`` sample lanes
     - west
     - input 400 ps
   * - ``ls_pulse`` link-status pulses
     - north
     - input 485 ps
   * - ``mgmt_*`` management streams
     - east
     - input 445 ps, output 445 ps
   * - ``ts_tod``, ``ts_epoch``
     - south
     - input 1.6 ns on ``ts_clk``

Every input is driven by the equivalent of ``BUFx4_ASAP7_75t_L`` and every
output sees 4 fF. Hold at the inputs is checked with zero minimum delay.

Resets and timing rules
=======================

* ``core_rst_n`` must stay low for at least 24 ``core_clk`` cycles and
  ``ts_rst_n`` for at least 8 ``ts_clk`` cycles. Either may be asserted
  alone and at any time.
* Lane inputs and ``ls_pulse`` are taken from the fourth ``core_clk`` edge
  after ``core_rst_n`` rises. The first management beat can transfer at the
  fifth.
* ``ts_epoch`` pulses at least 12 ``ts_clk`` cycles apart are always
  taken, and a closer one can be lost.
* Each event lane carries at most one event every two cycles. No event is
  lost and each is counted within 8 cycles while no bank receives more than
  two events in any four consecutive cycles.

Pins
====

Pins are placed by ``flow/floorplan.tcl`` on the edges given in the design
specification, section Pins. ``ls_pulse`` runs in link order along the
north edge, link 0 at the west end. The exact pin order and coordinates for
the quadrant owner come from the final database of each revision, in the
pin order file described under Hand-off views.

Power
=====

The power mesh is on M8 and M9, straps of 2 um at a 4.8 um pitch for each
VDD and VSS pair, horizontal on M8 and vertical on M9. The M9 straps are the
block's supply pins. The static IR-drop limit inside the block is 2% of the
supply on each rail, and the quadrant's own drop adds to it. The macro power
estimates (3 mW for each 128x64 register file, 2 mW for each 64x64 and 4 mW
for each 256x64 store) come from the specification's targets, not from a
characterized model.

We judge the drop with the block fed as a flip-chip bump array would feed
it, not over every strap:

* Bumps at a 43.2 um pitch both ways, VDD and VSS in a checkerboard, nine
  for each rail over the block. Columns stand 28.68 um and rows 21.6 um from
  the die's lower left corner, plus whole pitches, and the bump at the
  lower left is a VDD bump.
* A 16 um pad over each bump lands on every M9 strap of its own net whose
  centre line lies under the pad, three or four of them, and feeds each at
  three points along the pad.
* Pads that overhang the die edge are clipped to it.

``scripts/power_sources.tcl`` derives these feed points from the M9 straps
of the floorplan, and ``make power_sources`` fails when the list in the
sign-off configuration differs from them. A quadrant that feeds the block
more sparsely than this must repeat the analysis.

Test
====

Scan chains 0 to 6 are on ``core_clk`` and chain 7 on ``ts_clk``. Every
scan flop in ASAP7 has only an inverted output, so each chain inverts the
data once per flop. The scan stage writes the order and the parity of each
chain to ``build/mesite_tlm/reports/3_scan_chains.txt``. The flops of ``mgmt_in_tready``,
``mgmt_out_tvalid`` and the reset synchronizers are not in any chain.
``make scan_shift`` traces the chains in the final netlist and shifts a
random sequence through all of them with ``scan_en`` and ``test_mode``
high.

Revisions
=========

Rev A is the base revision. Rev B adds two functional changes, made as
edits of rev A's routed database rather than as a new layout. ECO 1 is
applied first and gives the intermediate level ``mesite_tlm_eco1``, which is
not handed off. ECO 2 on top of it gives ``mesite_tlm_eco2``, which is rev B.
Both changes must keep the ports, the pin shapes and their order, the
outline and the clock tree, so that the quadrant can take either revision
without a change on its side. Each ECO level's sign-off configuration holds
these items frozen against the database it starts from, and allows at most
200 cells added or moved.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - Rev A
     - Rev B
   * - Byte counter, event with the drop flag
     - adds the event's byte count
     - adds nothing (ECO 1)
   * - Packet counter and DROPPED_CELLS, event with the drop flag
     - count the event
     - count the event, unchanged
   * - STATUS bit 3
     - reserved, reads 0
     - ``alarm``, sticky, write one to clear (ECO 2)
   * - STATUS bit 19
     - reserved, reads 0
     - ``alarm_enable``, read and write (ECO 2)
   * - Idle to full-load standard-cell power (limit 15%), measured on the
       databases built from the RTL before commit e0a304c
     - 14.62% on the final database ``11_vt`` (``make power_ratio``: 3.73
       mW idle, 25.52 mW under the throughput workload, typical corner)
     - 14.62% on rev B's routed database (3.74 mW idle, 25.55 mW under
       the same workload, typical corner), measured with the same check
       run on rev B's netlist and extraction

The alarm sets when a link-status flush carries a nonzero count of
uncorrected codewords (type 1) on any link while ``alarm_enable`` is 1. The
interface description of rev B gives its timing and its interplay with
STATUS writes and resets.

ECO 1 adds a mask on the 14 bits of each bank's byte increment, ahead of the
adder and fed from flops, so it sits beside the one-cycle add loop rather
than in it, and adds no flop. ECO 2 adds two flops (``alarm`` and
``alarm_enable``) on the status register's ungated clock leaf, each in the
scan chain of its neighbour in that register and right after it. A chain
that takes one of them is one flop longer and inverts the shifted data once
more, so the scan stage's chain report describes rev A only. The path from the link-status add stages in the north band to the
alarm flop holds only the qualification, the OR of the four groups and the
enable. Both revisions are timed against the same constraints and port
budgets.

Each database is rebuilt with make from a clean checkout:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Target
     - Result
   * - ``make vt``
     - rev A's final database ``build/mesite_tlm/11_vt.odb``, through every
       stage from synthesis: the route, the post-route repair (``8_eco``),
       its touch-up (``9_touch``), the split of the slow clock leaf
       (``10_leaf``) and the threshold-voltage swaps
   * - ``make final``, ``make gds``
     - its extraction and GDS
   * - ``make eco_src``, ``make eco_synth``
     - each ECO level's sources, a copy of the frozen ones with the patches
       in ``eco/`` applied, and its netlist
   * - ``make eco1_layout``
     - ``build/mesite_tlm_eco1/8_eco.odb`` from rev A's database
   * - ``make eco2_layout``
     - ``build/mesite_tlm_eco2/8_eco.odb`` from the first level's
   * - ``make eco2_vt``
     - rev B's final database ``build/mesite_tlm_eco2/9_vt.odb``, with
       data-path cells swapped between flavours on ECO 2's route, and its
       extraction ``9_vt.spef``
   * - ``make eco1_gds``, ``make eco2_gds``
     - each level's GDS (the base's ``make gds`` must not be given a level's
       database as ``FINAL``, because make would then run the level's edit
       again on its own output)
   * - ``make handoff``
     - the views of both revisions for the quadrant, under
       ``build/handoff/rev_a`` and ``build/handoff/rev_b``
   * - ``make eco1_plan``, ``make eco2_plan``
     - the same edits stopped before the detailed route, with the list of
       cells added, removed, moved and resized

The ECO synthesis gives the flops of a register array the base netlist's
names where Yosys numbers them otherwise, so every flop that both revisions
share keeps its name in rev B's database and netlist.

Hand-off views
==============

Two revisions are handed off. Rev A is the base level (``mesite_tlm``) and
rev B the level with both ECOs (``mesite_tlm_eco2``). ``make handoff``
writes their views into ``build/handoff/rev_a`` and ``build/handoff/rev_b``
from the final views of each level, given by the stems ``FINAL`` and
``ECO2_FINAL``. It rebuilds no layout. If either level lacks its database,
GDS, netlist or SPEF, the target stops before it writes anything. Each
folder contains the same files:

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``mesite_tlm.gds``
     - layout, with the macros as empty cells
   * - ``mesite_tlm.lef``
     - abstract
   * - ``mesite_tlm_slow.lib``, ``mesite_tlm_fast.lib``
     - timing model at the slow and at the fast corner
   * - ``mesite_tlm.v``
     - netlist
   * - ``mesite_tlm_slow.spef``, ``mesite_tlm_fast.spef``
     - parasitics for the slow and for the fast corner
   * - ``mesite_tlm_func.sdc``, ``mesite_tlm_shift.sdc``
     - constraints of the functional and of the scan shift mode
   * - ``mesite_tlm_pins.csv``
     - pin order

Each timing model is written in a session with only its own corner loaded,
because with both loaded the fast model takes the slow clock-to-output. It
is timed from a copy of the functional SDC without its driving cell, since
the model would otherwise add the clock port's driver to every arc. The SDC
files are written by a session after the clock tree, with the port budgets
referred to the extracted mean clock arrival. The kit's extraction rules
have one RC corner, so both SPEF files of a revision carry the same
extraction. None of the views is committed.

The pin order file is written by ``scripts/pin_order.tcl`` from the
revision's final database. Its first line is a comment that names the
script and the database, and the second holds the column names. Then
follows one row for each signal pin, grouped by edge, and one row for each
supply strap. All figures are in um from the die's lower left corner.

.. list-table::
   :header-rows: 1

   * - Column
     - Content
   * - ``edge``
     - ``north``, ``east``, ``south`` or ``west``, the die side that the
       pin touches, or ``top`` for a supply strap
   * - ``order``
     - position along the edge, from 1, west to east on the north and
       south edges and south to north on the east and west edges
       (supply straps west to east)
   * - ``pin``
     - port name, a bus bit as ``name[index]``
   * - ``layer``
     - metal layer of the pin shape
   * - ``x_um``, ``y_um``
     - centre of the pin shape
   * - ``x_min_um``, ``y_min_um``, ``x_max_um``, ``y_max_um``
     - pin shape

The supply pins are the M9 straps of ``VDD`` and ``VSS``. The quadrant
connects them from above, so they are listed under ``top``. The script fails and writes no file when
a signal pin has no shape, is not placed, lies outside the die, or touches
no die side or two of them. ``make test_pin_order`` moves one pin 5 um in
from the east edge in a copy of the database and expects that failure.
