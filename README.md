# Mesite-TLM

Mesite-TLM is the statistics and link-health telemetry engine of one 64-link quadrant of the fabric switch. It counts bytes and packets for every egress link and class in four counter banks, builds log-scale occupancy histograms per link, accumulates six kinds of link-status events per link, and on every epoch tick exports a time-stamped snapshot of all counters on a 128-bit AXI4-Stream egress while counting goes on. Software reaches it with in-band packets on a 64-bit AXI4-Stream ingress. The block is SystemVerilog, about 51,000 cells and 20 SRAM macros, implemented flat in ASAP7 for 1.125 GHz at the slow corner.

![Routed layout](doc/img/mesite_tlm_routed.png)

The picture shows the final database `11_vt` built from the changed RTL by the release run at commit 45c1f68, not yet signed off: link-status macros along the north edge, the four banks' byte and packet macros in the middle band, snapshot stores and histogram macros in the south band. The placed block is in [doc/img/mesite_tlm_placed.png](doc/img/mesite_tlm_placed.png).

**Status: not signed off.** Two faults were found at the ports after sign-off and mended in the base RTL, so both revisions carry the fixes (runs/copy_and_epoch_fixes.rst). A `ts_epoch` pulse taken during a core reset kept the crossing busy past the release, so a pulse soon after the release was lost; the core side now acknowledges through the reset. A bank with two events in every three cycles and management reading its counters finished its copy late, so headers reached the port up to 959 cycles after the cut against 773 and ticks 1,800 cycles apart became overruns; management grants now count towards the overdue sweeper's forced grant, the sweeper counts a slot returned in the read stage as free and moves straight to the next uncopied entry. The bench has a failing case for each (runs `core_reset` and `overflow`), and `make bank_wait_check` bounds the traffic rule's waits with the new arbitration. Every database is therefore being built again from the changed RTL, and none of the new ones has been signed off. The recorded sign-off runs in runs/signoff.csv (SIGNOFF PASS at all three levels) and every figure in the tables below were made on the RTL before the fixes; the layout figures will change. The release run (`make signoff THREADS=12`, at commit 45c1f68 for its last stages) has built rev A's chain of the changed RTL to its final database `11_vt`: the global-route stage balances the clock tree on the global routes (commit fcc820c), the route ended with 0 markers, and the post-route repair now edits only clock leaves and delay chains. On `11_vt` the flow's final report (own extraction, func mode) reads setup +9.1 ps at SS and hold +5.0 ps at FF and +4.3 ps at SS, and the threshold-voltage stage reads a core_clk spread of 69.9 ps at SS with the port registers at most 40.5 ps from the mean arrival (estimates, since the SRAM model is typical-only; runs/copy_and_epoch_fixes.rst). A trial of the command's timing group alone on that `11_vt` (not a sign-off) passed its eight checks with setup +9.1 ps and hold +4.3 ps at SS, a clock skew of 69.9 ps, a port skew of 36.2 ps and a clock slew of 41.1 ps at TT. The two ECO layouts, the three sign-off runs with `--release`, the level checks, the hand-off and `make record` are still to run on it. Still open besides: the core_clk spread aim of 70 ps, met in that trial by 0.1 ps but not yet by a sign-off run.

The chain to rev A's final database is synthesis, floorplan, scan stitching, placement, clock tree, global route and detailed route, then the post-route repair (`make eco`, which splits slow clock leaves and trims delay chains on the routed block's extraction, repairs timing and routes only the changed nets, `8_eco`), the touch-up (`make touch`, `9_touch`), the leaf split (`make leaf`, `10_leaf`) and the threshold-voltage swaps (`make vt`, `11_vt`), whose cell layouts are the same on every routing layer, so the route and its extraction stay. ECO 1 is transplanted into `11_vt` and ECO 2 into ECO 1's database, and a last flavour stage on rev B (`make eco2_vt`, `9_vt`) swaps data-path cells only. `make signoff` is the release: all three levels to GDS, the command with `--release` on each, every level's own checks, and the hand-off.

**RTL freeze.** The RTL was frozen at commit 89e8412 and changed at commits e0a304c and 9599827 to mend the two faults above, for the reasons given in their commit messages and in runs/copy_and_epoch_fixes.rst. Any further RTL change needs a reason from a report, a review or a failing test, written in its commit message and in runs/.

## Targets and measured results

Every figure in this section was measured on the databases built from the RTL before commit e0a304c; sign-off has measured none on the changed RTL yet (the flow's own figures for it are in the status above).

| target | specification | measured | run (commit) | state |
|---|---|---|---|---|
| core_clk setup at SS, 0.63 V, 100 C, 5% OCV, 27 ps uncertainty | 888.9 ps | WNS +8.2 ps (+126.1 ps at TT, +173.0 ps at FF) | sign-off of the final block 11_vt (09d103c) | met |
| hold at FF, TT and SS, 8 ps uncertainty | no violation | +5.2 ps at FF, +6.5 ps at TT, +1.4 ps at SS | sign-off of the final block 11_vt (09d103c) | met |
| shift mode setup and hold | no violation | setup +4.56 ns at SS; hold +5.2 ps at FF, +1.4 ps at SS | sign-off of the final block 11_vt (09d103c) | met |
| data slew and output capacitance | 0.32 ns and the Liberty limits | met at every corner | sign-off of the final block 11_vt (09d103c) | met |
| ts_clk, asynchronous | 250 MHz | met; crossings pass (synchronizers, qualified time of day, resets) | sign-off of the routed block, closure pass (3a3c816) | met |
| port budgets in func and shift | events 355, samples 400, pulses 485, management 445, ts 1600 ps | sdc, constrained and exceptions pass | sign-off of the routed block, closure pass (3a3c816) | met |
| skew within core_clk | 80 ps | spread of all sinks 74.4 ps at SS, 66.1 ps at FF | make check_skew on 11_vt (09d103c) | met |
| port registers against the registers' mean arrival | 44.4 ps (5% of the period) | 30.1 ps at SS, 33.5 ps at TT, 36.1 ps at FF | sign-off of the final block 11_vt (09d103c) | met |
| clock-pin slew at TT | 60 ps | 49.2 ps at worst over 11,018 pins (u_export.beat_index[3]) | sign-off of the final block 11_vt (09d103c) | met |
| idle standard-cell power | at most 15% of full load | 14.62% (3.73 mW idle, 25.52 mW workload, TT, own extraction) | make power_ratio on 11_vt (09d103c) | met |
| SLVT share | at most 35% of cells | 1.7% (1,085) | make check_cells on 11_vt (09d103c) | met |
| outline and utilization | 2:1, starting at 46%, die at most 33,460 um2 | core 255.42 x 127.71 um, 46.6% at floorplan, 51.3% on 11_vt | make check_cells on 11_vt (09d103c) | met |
| starting utilization after the RTL fixes | 46% | 47.6% at the floorplan: the outline stays as fixed at RTL freeze (a limit), and the fixes add about 240 um2 of cells | make check_floorplan (16c5b20) | missed, listed in signoff/pending |
| pin edges, macro bands, routing layers | as specified | floorplan check passes; signals on M2 to M7 | placement (8d39838) | met |
| static IR drop | 2% per rail | 1.20% on VDD, 1.77% on VSS, at 187.5 mW (estimate: typical-only macro models) | sign-off of the final block 11_vt (09d103c) | met |
| DRC, LVS, routing | clean | pass on 11_vt; DRC 0 violations on 68 of 338 windows, and on the 68 windows of a second draw (--seed 2, own run) | sign-off of the final block 11_vt (09d103c) | met |
| size | about 50,000 cells, 20 macros | 51,652 synthesized, 63,321 routed | sign-off of the routed block, closure pass (3a3c816) | met |
| throughput | 2000 events and 2000 samples per 1,000 cycles | 2000 and 2000, nothing lost | sign-off bench run workload (6154037) | met |

### Revisions

| target | specification | rev A (`11_vt`) | ECO 1 level | rev B (ECO 1 and 2) | run |
|---|---|---|---|---|---|
| sign-off | SIGNOFF PASS | PASS, 28 checks | PASS, 29 checks | PASS, 29 checks | recorded sign-off runs; rev A 09d103c, ECO levels 6f0f69a with the frozen lists of this commit |
| setup at SS (TT, FF) | no violation | +8.2 ps (+126.1, +173.0) | +3.5 ps (+126.0, +173.1) | +5.7 ps (+124.6, +172.2) | same runs |
| hold at SS (TT, FF) | no violation | +1.4 ps (+6.5, +5.2) | +1.9 ps (+6.4, +4.3) | +1.5 ps (+6.8, +3.7) | same runs |
| port registers against the mean arrival | 44.4 ps | 36.1 ps | 36.0 ps | 36.4 ps | same runs |
| clock-pin slew at TT | 60 ps | 49.2 ps | 49.2 ps | 49.2 ps | same runs |
| static IR drop (VSS) | 2% | 1.77% | 1.77% | 1.77% | same runs |
| power (estimate: typical-only macro models) | counted | 187.5 mW | 187.5 mW | 187.5 mW | same runs |
| cells added plus moved | at most 200 per ECO | n/a | 82 | 60 | frozen check of the same runs |
| core_clk spread at SS | 80 ps | 74.4 ps | 74.7 ps | 74.0 ps | check_skew; ECO levels by make level_checks |
| idle to full standard-cell power | at most 15% | 14.62% (3.73 / 25.52 mW) | 14.62% (3.73 / 25.51 mW) | 14.62% (3.74 / 25.55 mW) | power_ratio; ECO levels by make level_checks |
| pin order | unchanged | 981 signal pins, 107 supply shapes | n/a | identical to rev A | make handoff (6f0f69a) |

Runs are recorded in [runs/runs.rst](runs/runs.rst). Figures that involve the macros' timing or power rest on their typical-only model and are estimates.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only a `SIGNOFF PASS` from it counts as signed off. Besides it the flow uses Yosys (with its built-in `read_slang`), OpenROAD, KLayout for the GDS, Verilator, Icarus Verilog, GNU make, ImageMagick's `convert` for the README pictures, and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME` (read in place). `make model` needs the Debian package rumur.

## Test command

```
make ci
```

This is what CI runs (through `.ci/run`). It runs `signoff run --only lock,design,bench,coverage,mutants`, the four-state reset checks with their failing cases, the copy-slot proof and the bank wait check with their failing cases, the flow through global placement and scan stitching with the floorplan check and its failing case, and `signoff run --early` on the stitched database; for both ECO levels, the patch tree's failing case, the failing cases of the levels' flavour stage (`make test_eco_level_vt`), the bench on the patched tree and `signoff run --early` on the patched, synthesized netlist. It then prints the number of steps passed and failed.

## Building

| command | what it does |
|---|---|
| `make synth` | Yosys synthesis to `build/mesite_tlm/1_synth.v` |
| `make floorplan` | outline, macros, pins, taps, power grid, scan flop swap |
| `make scan` | global placement and scan stitching |
| `make place` | timing-driven placement and repair, placed picture, floorplan check |
| `make cts` | clock trees, balancing of gated branches, setup and hold repair |
| `make grt` | global route; clock leaves split, gated branches, delay chains, early leaves and SRAM clock pins balanced on the global routes; repair with global-route parasitics, fill |
| `make route` | detailed route, routed database, DEF and netlist, routed picture |
| `make final` | extraction with the platform's rules and via resistances, and the final timing report |
| `make eco` | on the routed database with the final stage's extraction of it: clock leaves over the slew target split and late delay chains shortened, then setup, hold and slew repaired, timing the changed nets on their placement estimate and the rest on the extraction; the changed cells are legalized and only their nets, the clock edits' nets and kept wires ending on a pin on a gcell line are routed again, with the clock spacing rule lifted from the nets that keep their wires (`flow/eco.tcl`, writes `8_eco`); then touched up (`make touch`) |
| `make touch` | on the repaired, fully routed database (`8_eco`) with its extraction: leaf buffers with clock pins over 60 ps at SS moved among their registers, then slew, setup and hold repaired (hold keeping the setup margin), only the changed nets routed again, with the clock spacing rule lifted from the nets that keep their wires (`flow/eco_touch.tcl`, writes `9_touch`) |
| `make leaf` | on `9_touch` with its extraction: a register clock pin over 66 ps at SS gets a leaf buffer of its own on the same parent net, and the split leaf's nets are routed again incrementally, with the clock spacing rule lifted from the nets that keep their wires (`flow/eco_leaf.tcl`, writes `10_leaf`) |
| `make vt` | on `10_leaf` with its extraction: cells change threshold-voltage flavour only (same layout on every routing layer, no route): slow clock nets get faster drivers, the clock tree is balanced, then setup and hold are mended (`flow/eco_vt.tcl`, writes `11_vt`, the final database) |
| `make gds` | GDS streamed with KLayout, macros left as empty cells |
| `make signoff` | the release: all three levels to GDS (rev A, ECO 1 on it, ECO 2 on ECO 1), the `signoff` command on each with `--release` (`SIGNOFF_FLAGS=` drops it), which compares the figures with the committed runs/signoff.csv, and each level's own checks (`make level_checks`), all side by side, then `make handoff`; passes only when all seven steps pass, the verdicts in `build/signoff/verdict.txt` |
| `make record` | the command's record of each level's main figures in runs/signoff.csv (`signoff run --record`, no release bars, one level at a time); run after a change that moves them and commit the file before `make signoff` |
| `make handoff` | for rev A and rev B: GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC per mode and the pin order, in `build/handoff` |
| `make eco_src`, `make eco_bench`, `make eco_synth` | the ECO levels' patched sources, their bench through sign-off, their synthesis |
| `make eco1_layout`, `make eco2_layout` | the ECOs transplanted into the routed database of the level before |
| `make level_checks LEVEL=...` | the own checks of one level (`mesite_tlm`, `mesite_tlm_eco1` or `mesite_tlm_eco2`) on its final views and patched sources, outputs under `build/<level>/checks`; a missing view fails its check |
| `make eco1_gds`, `make eco2_gds` | each ECO level's GDS (not `make gds` with a level's `FINAL`, which would run the level's edit again) |
| `make eco1_plan`, `make eco2_plan` | the same edits stopped before the detailed route, with the cells added, removed, moved and resized |
| `make model` | Murphi models of the counter bank (about six minutes, outside CI) |
| `make fourstate` | four-state Icarus run: no control output unknown after reset |
| `make ci` | the CI steps above |

The project's own checks, which `make signoff` runs after the command, each with a `test_` target that runs it on a damaged input from `tests/cases/`:

| command | what it checks |
|---|---|
| `make scan_shift` | every chain traced in the final netlist and shifted in a zero-delay simulation |
| `make fourstate` | no control output unknown after reset, macro contents unknown |
| `make check_skew` | spread of clock arrival within core_clk and ts_clk at both corners, limit 80 ps in core_clk |
| `make check_cells` | SLVT share (at most 35%), utilization and outline |
| `make power_ratio` | idle to workload standard-cell power at the typical corner, at most 15% |
| `make power_sources` | the IR-drop feed points in all three sign-off configurations match the floorplan's straps |
| `make bench_assertions` | every bench run with the bound assertions on clock-gate enables, macro read enables and the read-clear hold |
| `make copy_slot_proof` | the copy-slot bound of the counter bank, proved by k-induction (sby) |
| `make bank_wait_check` | bounded check (sby, 36 cycles) that a bank under the traffic rule keeps every queue head and management read within two cycles of waiting, with the sweeper overdue; cover traces show the worst cases reached |
| `make test_pin_order` | the pin-order writer rejects a pin off the die edge |

The functional SDC sets no slew limit on clock paths, so no clock slew script is needed. The design is flat, so sign-off's timing is the flat timing.

The layout stages run at pinned thread counts (8 up to global route, for `make vt` and for every stage with a detailed route, the ECO layouts included), since placement and routing may depend on the count; the signed-off databases of the first RTL were routed at 12 threads, and a detailed route at 12 threads peaked at about 41 GB and once at 49.0 GB, over this machine's 47 GB. The route of the changed RTL at 8 threads gave the same markers pass by pass and peaked at 48.9 GB as well, so `make route` needs about 49 GB of memory; on this 47 GB machine a swap file outside the project carried it (runs/copy_and_epoch_fixes.rst). `THREADS` (default 4) sets the count of everything else: extraction, the `signoff` command of `make record`, and the checks; `make signoff` runs at most `LEVEL_SIGNOFF_RUNS` (default 2) levels' release runs at once, since one run of the command holds up to 14 GB, each with `LEVEL_SIGNOFF_JOBS` (default 4) threads, beside the three levels' own checks at `LEVEL_CHECK_JOBS` (default 2) each. Each stage reruns only when the content of its inputs changes, so a `make signoff` that stops goes on from the last finished stage. `build/` is best made a link to a folder outside the checkout.

## Repository

| folder | content |
|---|---|
| rtl/ | the RTL, one module per file |
| models/ | behavioural models of the kit's SRAM macros |
| tb/ | reference model and self-checking bench |
| murphi/ | Murphi models of the counter bank |
| constraints/ | SDC for the modes func and shift |
| flow/ | one Tcl script per stage |
| scripts/ | the project's own checks |
| signoff/, designs/ | sign-off configuration and design description |
| doc/ | specification, interface, design review |
| runs/ | run table and records |
| tests/cases/ | inputs that the checks are seen to fail on |
