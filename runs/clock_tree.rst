Clock tree
==========

``make cts THREADS=8`` builds the trees for ``core_clk`` and ``ts_clk`` on
the placed database (``flow/cts.tcl``), balances the gated branches,
sources ``constraints/func.sdc`` again with ``clock_tree_built`` set,
repairs setup at SS and hold at FF with a 10 ps margin, and writes
``build/mesite_tlm/5_cts.odb`` with ``reports/5_cts.txt``. The final run took
396 s at 2.7 GB peak, and the floorplan check passed on its database.
Arrivals below are the mean of the early and late arrival at each sink's
active edge, in ps, over the registers only, with macros listed apart.

First run
---------

The tree builder kept every unit gate and inferred gate at the leaves of the
root's own tree, and the SRAM clock pins were taken off before the tree and
joined to the nearest register leaf after it. The first run measured this::

    slow   core_clk   10752  404.9  821.5  416.6 registers
    fast   core_clk   10752  236.4  422.8  186.4 registers
    setup worst slack slow -159.3 ps
    hold worst slack fast 8.1 ps

The late end was ``u_hist3``, whose registers arrived at 805 to 822 ps. The
leaf search counted the tree builder's delay buffers as registers, so it
took the gate's output net itself as a leaf, and ``ICGx1`` then drove both
macro clock pins and the subtree (306 ps through the gate, against 40 ps
for ``u_hist2``). The leaf search now walks through every buffer. The run
then stopped at ``report_cts``, which takes no redirection, after writing
the database, so make deleted it.

Gated branches
--------------

With the leaf search mended, the tree as built spread 138.8 ps at SS. The
tree builder had inserted 117 delay buffers of its own, but left units
apart by up to 110 ps in their mean (``u_bank3`` at 419 ps, the crossbar's
gates at 529 ps), because it balances gated branches against the ungated
register tree coarsely.

We added a balancing pass. Each gate whose own registers arrive early on
average, against the mean of the ungated registers (501 ps at SS), gets
``BUFx4`` buffers at its output, level by level from the root, and each
round measures again. A fixed step of 20 ps a buffer did not converge,
because the first buffer after an ``ICGx1`` speeds its branch up
(``u_mgmt`` went from 453 to 424 ps with two buffers): the gate then drives
one input instead of its whole net. Four measured rounds a level brought the
spread to 80.8 ps. The delay goes after the gates, so the always-running
part of the tree does not grow.

Joining the macros to the leaf whose registers arrive nearest the mean
raised the spread to 104.2 ps, since a leaf with two macro pins and up to
47 um of wire ran late at SS. Each macro now has its own buffer beside the
chosen leaf buffer, driven from the same net. That gave the final figures::

    clock arrival at the sinks with the gated branches balanced, ps
    slow   core_clk   10752  466.3  550.7   84.3 registers
    slow   core_clk      20  508.7  548.5   39.8 macros
    slow   ts_clk        74  124.9  135.3   10.4 registers
    fast   core_clk   10752  278.4  327.9   49.5 registers
    fast   core_clk      20  303.1  324.4   21.3 macros
    fast   ts_clk        74   74.3   79.0    4.8 registers

The pass inserted 155 buffers at 102 gates. Repair left the arrivals as
they were.

Timing after repair
-------------------

::

    utilization 50.4 % (cells, taps and macros over 32482 um2 of core)
    setup worst slack slow -179.0 ps
    setup total negative slack -482.2 ps
    hold worst slack fast 9.5 ps
    hold worst slack slow 12.5 ps
    cells 61690
    flavor SL    237   0.4 %

    u_mgmt.u_clock_gate.u_icg/ENA (ICGx1_ASAP7_75t_L)  973.0 1152.0 -179.0 (VIOLATED)
    _88265_/ENA (ICGx1_ASAP7_75t_L)      1232.4 1366.6 -134.2 (VIOLATED)
    _88269_/ENA (ICGx1_ASAP7_75t_L)      1231.5 1338.5 -107.1 (VIOLATED)
    u_ls1.add_valid$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L) 1370.9 1395.1  -24.2 (VIOLATED)

The worst path runs from ``mgmt_in_tvalid`` through two ``OR4`` cells into
the management gate's enable. The port's 445 ps count from the registers'
mean arrival (545.1 ps), while the gate sits near the root and sees its
clock at 161.7 ps, so the enable loses the difference. This is the cost of
gating near the root that the specification names. It needs a registered
enable, as the link-status groups have, or a later gate clock. Repair cannot
fix it. Before repair, 49 endpoints failed setup (against 411 in the first
run, where the unbalanced tree also missed register paths).

Hold repair inserted 5,840 delay cells (3.8% of area) to reach +10 ps at
FF. The margin covers the move from placement estimates to extracted
routes. We have not broken these cells down between input ports, macro
inputs (which need 50 ps of hold) and register paths.

Gate enables from registers
---------------------------

Three of the four failing gate enables came from RTL structure, so the RTL
changed before the next run:

* Management's beat register and its ``mgmt_in_tready`` flop moved to the
  ungated clock, so ``mgmt_in_tvalid`` no longer enters the unit's gate
  enable. The gate opens one cycle after a beat is taken, when the beat is
  first used.
* Each link-status slot keeps a flag that its pre-counters are above zero.
  The macro read enable and the add stage's valid bit now come from 48 flags
  instead of the 576-bit flush select, and the add stage's data registers
  load in every clocked cycle, so no inferred gate waits for that select.

The bench passed all twelve runs on the changed RTL, and so did the
four-state check. ``make cts THREADS=6`` then rebuilt synthesis,
floorplan, scan, placement (WNS +12.3 ps, 53,425 cells) and the tree in
445 s for the tree stage::

    slow   core_clk   10944  485.2  545.1   59.9 registers
    slow   core_clk      20  508.2  543.8   35.6 macros
    fast   core_clk   10944  283.7  338.6   55.0 registers
    setup worst slack slow -1.3 ps
    setup total negative slack -1.3 ps
    hold worst slack fast 9.4 ps
    cells 62248
    flavor SL    240   0.4 %

    u_store0.u_clock_gate.u_icg/ENA (ICGx1_ASAP7_75t_L) 1227.9 1229.2   -1.3 (VIOLATED)
    u_store0.u_ram.u_macro/wd_in[37] (fakeram_256x64) 1337.6 1337.6    0.0 (VIOLATED)

The register spread is now within the 80 ps limit at both corners, and the
one remaining setup miss is 1.3 ps on the snapshot store's gate enable.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - register spread SS / FF (ps)
     - 84.3 / 49.5
     - 59.9 / 55.0
   * - setup WNS / TNS at SS (ps)
     - -179.0 / -482.2
     - -1.3 / -1.3
   * - hold WNS at FF (ps)
     - +9.5
     - +9.4
   * - cells
     - 61,690
     - 62,248

Runs compared
-------------

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - final run
   * - register spread SS / FF (ps)
     - 416.6 / 186.4
     - 84.3 / 49.5
   * - macro arrivals SS (ps)
     - 394.9 to 627.0
     - 508.7 to 548.5
   * - setup WNS / TNS at SS (ps)
     - -159.3 / -20,759.2
     - -179.0 / -482.2
   * - hold WNS at FF (ps)
     - +8.1
     - +9.5
   * - hold buffers inserted
     - 3,247
     - 5,840
   * - cells
     - 61,928
     - 61,690
   * - utilization
     - 50.5%
     - 50.4%

Open and unchecked
------------------

The items below were written for the run before the RTL change. After it,
the spread meets the limit and one setup miss of 1.3 ps is left.


- The register spread misses the 80 ps limit at SS by 4.3 ps. The earliest
  register is ``u_status.sticky[1]`` on the ungated tree (466.3 ps), and the
  next earliest are at 485.3 and 491.6 ps. The crossbar's gated registers
  alone spread over 49.6 ps.
- ``u_status.sticky[1]`` hangs on a branch net of the ungated tree, one
  buffer stage ahead of its neighbours. A pass that gave such registers a
  buffer of their own misfired when we tried it in a scratch session on
  this database. It also took the tree builder's dummy loads for tree
  buffers, and it left the spread at 101.5 ps. It is not in the flow.
- ``report_clock_skew`` gives 429.4 ps at SS and 271.1 ps at FF, because it
  counts the gates' clock pins, which are early by design. The skew check
  that ``make signoff`` will run must state which sinks it counts.
- ``report_clock_latency`` gives 439.0 to 586.8 ps at SS with the 5%
  derates on both ends.
- Setup misses at eight endpoints, which make up the whole TNS: four gate
  enables (-179.0, -134.2, -107.1 and -7.6 ps) and four register and macro
  inputs (-24.2 ps and better).
- All figures use placement parasitics with clock wires on M5. Nothing is
  routed, and no sign-off check ran on this database. Clock slew was not
  measured.
