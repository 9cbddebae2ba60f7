# Mesite-TLM

Mesite-TLM is the statistics and link-health telemetry engine of one 64-link quadrant of the fabric switch. It counts bytes and packets for every egress link and class in four counter banks, builds log-scale occupancy histograms per link, accumulates six kinds of link-status events per link, and on every epoch tick exports a time-stamped snapshot of all counters on a 128-bit AXI4-Stream egress while counting goes on. Software reaches it with in-band packets on a 64-bit AXI4-Stream ingress. The block is SystemVerilog, about 51,000 cells and 20 SRAM macros, implemented flat in ASAP7 for 1.125 GHz at the slow corner.

![Placed layout](doc/img/mesite_tlm_placed.png)

The picture shows the placed block (commit 89e8412): link-status macros along the north edge, the four banks' byte and packet macros in the middle band, snapshot stores and histogram macros in the south band.

**The design is not signed off.** It has been taken through the clock tree. Routing, GDS and the full sign-off run have not been made yet.

## Targets and measured results

| target | specification | measured | run (commit) | state |
|---|---|---|---|---|
| core_clk setup at SS, 0.63 V, 100 C, 5% OCV, 27 ps uncertainty | 888.9 ps | WNS -1.3 ps, TNS -1.3 ps after the clock tree and repair (placement estimates); +12.3 ps at placement with ideal clocks | clock tree (89e8412) | open by 1.3 ps |
| hold at FF, 8 ps uncertainty | no violation | WNS +9.4 ps after hold repair | clock tree (89e8412) | met before routing |
| ts_clk, asynchronous | 250 MHz | crossing bounded by set_max_delay; early sign-off passes | early sign-off on the stitched database (96f96ef) | met before routing |
| port budgets in func and shift | events 355, samples 400, pulses 485, management 445, ts 1600 ps | early sign-off sdc and constrained checks pass | early sign-off (96f96ef) | met before routing |
| skew within core_clk | 80 ps | spread of register arrivals 59.9 ps at SS, 55.0 ps at FF | clock tree (89e8412) | met before routing |
| idle standard-cell power | at most 15% of full load | not measured | | open |
| SLVT share | at most 35% of cells | 0.4% (240 of 62,248) | clock tree (89e8412) | met before routing |
| outline and utilization | 2:1, starting at 46% | core 254.88 x 127.44 um, 46.0% at floorplan, 47.0% placed | placement (89e8412) | met |
| pin edges, macro bands, routing layers | as specified | floorplan check passes | clock tree (89e8412) | met before routing |
| static IR drop | 2% per rail | not measured | | open |
| size | about 50,000 cells, 20 macros | 51,121 cells at the trial synthesis, 53,425 placed, 62,248 after the tree and hold repair | trial synthesis (838921f), clock tree (89e8412) | met |
| throughput | 2000 events and 2000 samples per 1,000 cycles | 2000 and 2000, nothing lost | bench run workload (signoff --only bench) | met |

Runs are recorded in [runs/runs.rst](runs/runs.rst). Figures of the macros' timing rest on their typical-only model and are estimates.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only a `SIGNOFF PASS` from it counts as signed off. Besides it the flow uses Yosys (with its built-in `read_slang`), OpenROAD, KLayout for the GDS, Verilator, Icarus Verilog, GNU make, ImageMagick's `convert` for the README pictures, and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME` (read in place). `make model` needs the Debian package rumur.

## Test command

```
make ci
```

This is what CI runs (through `.ci/run`). It runs `signoff run --only lock,design,bench,coverage,mutants,goals`, the four-state reset check with its failing case, the flow through global placement and scan stitching with the floorplan check and its failing case, and `signoff run --early` on the stitched database, then prints the number of steps passed and failed.

## Building

| command | what it does |
|---|---|
| `make synth` | Yosys synthesis to `build/mesite_tlm/1_synth.v` |
| `make floorplan` | outline, macros, pins, taps, power grid, scan flop swap |
| `make scan` | global placement and scan stitching |
| `make place` | timing-driven placement and repair, placed picture, floorplan check |
| `make cts` | clock trees, balancing of gated branches, setup and hold repair |
| `make grt` | global route, repair with global-route parasitics, fill |
| `make route` | detailed route, final database, DEF, netlist and SPEF, routed picture |
| `make gds` | GDS streamed with KLayout, macros left as empty cells |
| `make signoff` | everything to GDS, then the `signoff` command and the project's own checks |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC in `build/handoff` |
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
| `make power_sources` | the IR-drop feed points in the sign-off configuration match the floorplan's straps |

The functional SDC sets no slew limit on clock paths, so no clock slew script is needed. The design is flat, so sign-off's timing is the flat timing.

`THREADS` (default 4) pins the thread count. Each stage reruns only when the content of its inputs changes. `build/` is best made a link to a folder outside the checkout.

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
