Runs
====

One row for each run that decided something. Slack is in ps, setup at SS
in mode ``func`` with 5% derate and 27 ps uncertainty, hold at FF. Area is
standard cells and macros in um2, or the utilization where the record
gives that. Clocks are ideal before the clock tree.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - cells
     - record
   * - trial synthesis, ``PENDING_ENTRIES`` 3 to 6
     - 838921f
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 13,999.6 (at 3)
     - 51,121 (at 3)
     - `trial_synthesis.rst <trial_synthesis.rst>`_
   * - first placement
     - 96f96ef
     - detailed placement
     - +11.6
     - 0
     - -13.8
     - not routed
     - not routed
     - 15,519
     - 52,829
     - `first_placement.rst <first_placement.rst>`_
   * - clock tree, first runs
     - 990fcd7
     - clock tree, repaired
     - -179.0
     - -482.2
     - +9.5
     - not routed
     - not routed
     - 50.4% utilization
     - 61,690
     - `clock_tree.rst <clock_tree.rst>`__
   * - clock tree, gate enables from registers
     - 89e8412
     - clock tree, repaired
     - -1.3
     - -1.3
     - +9.4
     - not routed
     - not routed
     - 50.5% utilization
     - 62,248
     - `clock_tree.rst <clock_tree.rst>`__
   * - first full pass, global route
     - 8d39838
     - global route, repaired, filled
     - +2.7 (func SDC)
     - 0
     - +5.1
     - 0
     - not routed
     - 51.0% utilization
     - 63,027
     - `first_full_pass.rst <first_full_pass.rst>`__
   * - first full pass, routed, sign-off
     - 6154037
     - detailed route, full sign-off
     - -20.1
     - -200.4
     - -5.9
     - 0
     - 0 router markers
     - 51.0% utilization
     - 63,027
     - `first_full_pass.rst <first_full_pass.rst>`__
   * - first full pass, post-route repair
     - d5d2020
     - repair done, detailed route stopped (DRT-1231)
     - +9.8 (flow's view)
     - n/a
     - repaired, 117 buffers
     - n/a
     - 2,127 at the stop
     - n/a
     - n/a
     - `first_full_pass.rst <first_full_pass.rst>`__
   * - closure, grid rebuild (five grids on the placed block)
     - 82b56ce
     - placement, own IR analysis
     - n/a
     - n/a
     - n/a
     - n/a
     - grid only: 0 in 68 windows
     - 47.4% utilization
     - 53,898
     - `closure.rst <closure.rst>`__
   * - closure, clock tree
     - 3a3c816
     - clock tree, repaired
     - -4.3
     - n/a
     - -40.6 (scan_en to SE, flow only)
     - not routed
     - not routed
     - 50.6% utilization
     - 62,210
     - `closure.rst <closure.rst>`__
   * - closure, global route
     - 3a3c816
     - global route, repaired, filled
     - -14.3
     - -134.0
     - -16.0
     - 0
     - not routed
     - 51.0% utilization
     - 63,321
     - `closure.rst <closure.rst>`__
   * - closure, routed, sign-off before repair
     - 3a3c816
     - detailed route, full sign-off (not recorded)
     - -40.5
     - -344.5
     - -7.2
     - 0
     - 0 router markers, 0 DRC in 136 windows
     - 51.0% utilization
     - 63,321
     - `closure.rst <closure.rst>`__
   * - closure, post-route repair
     - 184a177
     - repair done, detailed route stopped for memory
     - +10.0 (flow's view)
     - n/a
     - repaired, 41 buffers
     - n/a
     - not finished
     - n/a
     - n/a
     - `closure.rst <closure.rst>`__
   * - closure, post-route repair with the clock mended, first route
     - 6b00c14
     - repair done, detailed route stopped on DRT-1231 in its third pass
     - +0.8 (flow's view)
     - 0.0 (flow's view)
     - +3.8 (flow's view)
     - n/a
     - 2,201 router markers when stopped
     - n/a
     - 534 added, 44 resized
     - `closure.rst <closure.rst>`__
   * - closure, post-route repair with the clock mended, second route
     - 24e23b4
     - repair done, detailed route stopped on DRT-1231 on the same pin
     - +0.8 (flow's view)
     - 0.0 (flow's view)
     - +3.8 (flow's view)
     - n/a
     - 2,184 router markers when stopped
     - n/a
     - 534 added, 44 resized
     - `closure.rst <closure.rst>`__
   * - closure, post-route repair with the clock mended, routed in full (8_eco)
     - c6d685e
     - routed, 0 router markers; sign-off: slack, clocks open, electrical failed
     - -59.2 (sign-off, SS)
     - -2,486 (sign-off)
     - -32.3 at FF (sign-off)
     - 0
     - clean (68 windows)
     - 9,394 um2 cells
     - 534 added, 44 resized
     - `closure.rst <closure.rst>`__
   * - ECO levels, plan runs on 8_eco
     - d285ed7
     - placed, not routed; frozen check passes at both levels
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 64 (ECO 1), 541 (ECO 2) added
     - `eco_levels.rst <eco_levels.rst>`__
   * - closure, touch-up of 8_eco with the clock tree kept (first 9_touch)
     - 59823d4
     - routed, 0 router markers; sign-off OPEN: slack, clocks, electrical
     - -60.8 (sign-off, SS), 21 endpoints
     - -335 (sign-off)
     - +4.0 at FF (sign-off)
     - n/a
     - clean (68 windows)
     - 9,432 um2 cells
     - 368 added, 117 resized
     - `closure.rst <closure.rst>`__
   * - ECO levels, plan runs on 9_touch
     - 0b6c364
     - placed, not routed; frozen check passes at both levels
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 64 (ECO 1), 189 (ECO 2) added
     - `eco_levels.rst <eco_levels.rst>`__
   * - closure, second touch-up of 8_eco: setup margin kept through hold repair, three clock leaf buffers moved (9_touch, final)
     - 0d28569
     - routed, 0 router markers; sign-off OPEN: slack, clocks
     - -41.4 (sign-off, SS), 38 endpoints
     - -386 (sign-off)
     - -2.6 at FF, 3 endpoints (sign-off)
     - n/a
     - clean (68 windows)
     - 9,455 um2 cells
     - 502 added, 118 resized, 3 moved
     - `closure.rst <closure.rst>`__
   * - ECO levels, plan runs on the second 9_touch
     - 2b31c0d
     - placed, not routed; frozen check passes at both levels
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 64 (ECO 1), 51 (ECO 2) added
     - `eco_levels.rst <eco_levels.rst>`__
   * - closure, threshold-voltage swaps on the second 9_touch (10_vt), trial sign-off
     - 1283d80
     - routed (route of 9_touch kept); trial sign-off: only the clock-pin slew at 1 pin misses
     - +8.0 (sign-off, SS)
     - 0
     - +5.1 at FF (sign-off)
     - n/a
     - clean (68 windows)
     - 9,455 um2 cells
     - 86 changed in flavour, none added or moved
     - `closure.rst <closure.rst>`__
   * - closure, recorded sign-off of the final database 10_vt
     - f6cc2cd
     - routed; SIGNOFF OPEN, 27 checks pass; open: clocks (clock-pin slew at 1 pin, 65.1 ps at TT)
     - +8.0 (sign-off, SS)
     - 0
     - +5.1 at FF (sign-off)
     - n/a
     - clean (68 windows)
     - 9,455 um2 cells
     - as 10_vt
     - `closure.rst <closure.rst>`__
   * - closure, leaf split of 9_touch (make leaf), detailed route stopped twice
     - 1cde975, f6cc2cd
     - 8 threads: first pass at 70%, 835 markers, 46 min; 12 threads: first pass 36 min, 1,531 markers, stopped in the second
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 1 added
     - `closure.rst <closure.rst>`__
   * - ECO levels, plan runs on 10_vt
     - 1283d80
     - placed, not routed; frozen check passes at both levels
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 64 (ECO 1), 50 (ECO 2) added
     - `eco_levels.rst <eco_levels.rst>`__
   * - closure, leaf split of 9_touch, third run with the wires ending on pins on gcell lines kept
     - f985b0d
     - first pass 30.5 min, 1,287 markers; second 1,272; stopped on DRT-1231 in the third (75 min)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 1 added
     - `closure.rst <closure.rst>`__
   * - closure, leaf split of 9_touch (make leaf THREADS=12), 10_leaf
     - 24c3273
     - routed: 5 router passes, 1,531 to 0 markers, 9,355 s, 40.5 GB
     - -41.6 (flow, SS)
     - n/a
     - +2.7 at FF (flow)
     - n/a
     - 0 router markers
     - n/a
     - 1 added, 65 nets routed again
     - `closure.rst <closure.rst>`__
   * - closure, threshold-voltage swaps on 10_leaf (make vt), 11_vt, recorded sign-off
     - 09d103c
     - routed (route of 10_leaf kept); SIGNOFF PASS, 28 checks pass
     - +8.2 (sign-off, SS)
     - 0
     - +1.4 at SS, +5.2 at FF (sign-off)
     - n/a
     - clean (68 windows)
     - 9,455 um2 cells
     - 82 changed in flavour
     - `closure.rst <closure.rst>`__
   * - ECO levels, hand-off trial of rev A on 10_vt (make handoff, both passes on rev A)
     - 82d9732
     - ten views per revision written; pin order 981 signal pins, 107 supply shapes
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `eco_levels.rst <eco_levels.rst>`__
   * - ECO levels, plan runs on 11_vt
     - f378ac0
     - placed, not routed; frozen check passes at both levels
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 64 (ECO 1), 50 (ECO 2) added
     - `eco_levels.rst <eco_levels.rst>`__
   * - closure, second DRC draw on 11_vt (signoff --only drc --seed 2)
     - 846dd94
     - DRC only
     - n/a
     - n/a
     - n/a
     - n/a
     - clean (68 other windows)
     - n/a
     - n/a
     - `closure.rst <closure.rst>`__
   * - ECO 1, first route on 11_vt with the clock spacing rule lifted (changed nets still timed without wire)
     - 846dd94 with the rule lift
     - routed: 4 router passes, 760 to 0 markers, 3,246 s, 38.7 GB
     - -174.1 (flow, SS)
     - -4,052.6
     - +4.3 at FF (flow)
     - n/a
     - 0 router markers
     - n/a
     - 64 added
     - `eco_levels.rst <eco_levels.rst>`__
   * - ECO 1, route on 11_vt (make eco1_layout)
     - 6f0f69a
     - routed: 4 router passes, 1,154 to 0 markers, 3,477 s, 38.6 GB
     - +3.5 (flow, SS)
     - 0
     - +4.3 at FF, +1.2 at SS (flow)
     - n/a
     - 0 router markers
     - n/a
     - 69 added, 13 moved, 20 resized
     - `eco_levels.rst <eco_levels.rst>`__
   * - ECO 2, route on ECO 1's database (make eco2_layout)
     - 6f0f69a
     - routed: 6 router passes, 1,317 to 0 markers, 3,718 s, 38.7 GB
     - +5.7 (flow, SS)
     - 0
     - +3.7 at FF, +1.5 at SS (flow)
     - n/a
     - 0 router markers
     - n/a
     - 54 added, 10 removed, 6 moved, 12 resized
     - `eco_levels.rst <eco_levels.rst>`__
   * - own checks at ECO 1 on the patched bench (make level_checks LEVEL=mesite_tlm_eco1)
     - a97f175
     - 17 of 17 checks passed, 952 s, 1.8 GB
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `eco_levels.rst <eco_levels.rst>`__
   * - own checks at rev B on the patched bench (make level_checks LEVEL=mesite_tlm_eco2)
     - a97f175
     - cut off with the machine before it ended; only its three four-state checks passed in an earlier subset run
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `eco_levels.rst <eco_levels.rst>`__
   * - first clean release run (make signoff THREADS=9)
     - a97f175
     - global route, every stage the same placement as the signed-off build; cut off in the detailed route with the machine
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 161,334 instances at global route
     - `release.rst <release.rst>`__
   * - second clean release run (make signoff THREADS=9)
     - a97f175 up to the route; the repair at b614e52 (failed unrouted), then 849418c; 11_vt at 56d99ef
     - stages to the detailed route as in the records (458,570 um, 672,025 vias, 0 markers, 15,447 s); repair's incremental route 48 min, touch-up 40 min, leaf split nothing to split; 11_vt rebuilt with the slew swap; ECO layouts, sign-off runs, level checks and hand-off not run yet
     - +10.3 at 11_vt (SS, flow report)
     - 0.0
     - +4.2 at 11_vt (FF, flow report)
     - n/a
     - 0 router markers after each incremental route
     - n/a
     - n/a (core_clk spread 73.7 ps at SS, estimate; a trial of the timing checks on the first 11_vt passed all but electrical, one data pin's slew, since mended)
     - `release.rst <release.rst>`__
   * - RTL fixes: epoch pulse after a core reset, bank copy under load
     - e0a304c, 9599827
     - RTL, bench and bounded checks; layout from synthesis to the detailed route (running), setup -33.4 ps at SS after the global-route repair
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a (loaded-bank header 393 cycles after the cut, was 923 to 959)
     - `copy_and_epoch_fixes.rst <copy_and_epoch_fixes.rst>`__

The function checks of the RTL (bench, mutants, coverage, goals) are in
`function_checks.rst <function_checks.rst>`_.

The picture of each committed layout is made by ``flow/picture.tcl``
(``make place`` writes it to ``build/mesite_tlm/reports/4_place.png``).
