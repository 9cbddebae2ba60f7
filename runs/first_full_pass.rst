First full pass
===============

This pass took the block from synthesis to a routed, filled database and
GDS, and ran the whole sign-off on it. Stages ran with ``THREADS=10`` up to
global route, 12 for detailed routing and 8 for the repair after routing.

Fixes before routing
--------------------

Two faults of the earlier flow showed up only at global route.

* The timestamp pin row started 2 um east of the last snapshot store at a
  0.384 um pitch, so its last three pins (``ts_tod[63]``, ``scan_in[7]``,
  ``scan_out[7]``) lay past the die's east edge. Placement accepted them and
  global routing refused them (GRT-0209). The row now has a 0.288 um pitch,
  and the floorplan check fails any pin outside the die (it was seen to
  fail on the old clock-tree database with exactly these three pins).
* The functional SDC holds ``scan_en`` at 0, and repair passes over a
  constant net, so ``scan_en`` reached 11,275 pins from one buffer, and hold
  on the QN to SI shift paths was never repaired (one SI path read -0.6 ps
  at FF with ideal clocks). The flow now reads ``constraints/flow.sdc``
  after the functional SDC, which sets ``scan_en`` free as a ``core_clk``
  input. Placement then added 440 cells of buffering.

The netlist that sign-off writes also failed to read, because each macro's
clock buffer and its output net had one name. The nets now take a suffix.

Global route
------------

``make grt`` (commit 8d39838) routed with a 0.25 adjustment on M2 to M7 and
no overflow after two extra iterations (530,387 um). The final
congestion report::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              667841        194958           29.19%             0 /  0 /  0
    M3              900959        256896           28.51%             0 /  0 /  0
    M4              698531        118334           16.94%             0 /  0 /  0
    M5              742758         56022            7.54%             0 /  0 /  0
    M6              542902         94432           17.39%             0 /  0 /  0
    M7              579406          3202            0.55%             0 /  0 /  0
    Total          4132397        723844           17.52%             0 /  0 /  0

 Setup is
judged here with the flow's SDC, in which ``scan_en`` is a data input, so
its paths into the clock gates' SE pins (up to -45.8 ps) count too. Both
sign-off modes hold ``scan_en`` constant, and the functional SDC alone gave
these figures on the same database::

    setup  core_clk  u_bank0.result_bytes[51]/D  +2.7 ps
    hold   core_clk  u_ls3.pulse_in[57]/D        +5.1 ps

Detailed route
--------------

``make route`` (commit 6154037) ended with no violation after seven passes
(18,588, 2,207, 1,436, 35, 2, 2, 0), in 77 minutes at 27.7 GB peak. The
signal wires are 417,997 um long, with 650,599 vias. The report step at the
end of that script then stopped on a Tcl error (a wire length read as a
pointer), after the DEF and netlist were written, and make deleted the
database. The database was read back from the stage's own DEF
(``read_def``, ``write_db``), and the extraction and report moved to a
stage of their own (``flow/final.tcl``), so that a report can no longer
cost the routed database. A clean build runs the corrected stage.

Sign-off of the routed database
-------------------------------

``signoff run signoff/mesite_tlm.toml -j 8 --record`` ran on this
database, before the repair below, in 29 minutes. It passed 24 checks and
failed four::

    FAIL  electrical  slew/func/SS: 109 pins over; worst u_ls0.u_clock_gate.u_icg/SE 0.847 ns (at most 0.32)
    FAIL  slack       setup/func/SS: -0.020149 ns, u_mgmt.address[0] to u_mgmt.slot_data[29]; 17 of 23814 endpoints miss
                      hold/func/FF: -0.005896 ns, scan_in[1] to u_hist2.add_prior[3]/SI; 4 of 23746 endpoints miss
    FAIL  clocks      slew/func/TT: 75.112 ps (at most 60), u_mgmt.read_slot/CLK; 9 of 11018 pins over
    FAIL  ir          drop/VDD: 9.4941 % (at most 2), 66.5 mV at u_hist2.u_ram.u_macro
                      drop/VSS: 14.112 % (at most 2), 98.8 mV at u_hist1.u_ram.u_macro

Bench, gate simulation, coverage, mutants, equivalence, the RTL match,
structure, crossings, placement, macros, grid, routing, DRC, LVS, power,
corners, parasitics, SDC, constraints, exceptions and goals passed. DRC ran
on 68 of the die's 338 windows, and left 29,717 markers in 19 rules that
stock blocks break too. The kit has no antenna rules and no LVS deck (the
wiring was traced to the cells' pins).

The slew misses are on ``test_mode``. The flow holds it at 0 too, so its
net was never buffered. The setup miss is 94 ps worse than the flow's own
extraction gave (+73.6 ps on the same path), because sign-off gives each
via cut a resistance (17.2 ohm for V1 to V3) that the platform's technology
LEF leaves out. The repair after routing therefore reads sign-off's own
extraction.

IR drop
-------

The drop is far over the limit on both rails. Sign-off counted 190 mW at
the typical corner: 28 mW of standard cells, 102 mW of macro power from the
kit's Liberty tables, and the 60 mW of the specification's macro estimates,
which it adds on top. The drop is worst at the histogram macros in the
south-west corner and never under 16 mV anywhere, so it is not only a
matter of bump spacing:

* each macro reaches the mesh through one 0.12 um M5 strap per net and the
  small via arrays where it crosses M6,
* the M5 to M6 and M6 to M7 crossings have one or two cuts of 8 to 12 ohm,
* the macros draw 85% of the counted current.

Scaled to the power without the doubled macro share, the drop would still be about 4% and 6% (an estimate, not a run).
The grid must carry more cuts per crossing and more metal over the macros.
Signal routing left most of M5 to M7 free (7.5%, 17.4% and 0.6% used at
global route), so wider M5 to M7 straps cost little routing room.
That is a floorplan change and needs a new run from the floorplan, which
this pass did not make. The check stays open in ``signoff/pending``.

Repair after routing
--------------------

``make eco`` (``flow/eco.tcl``) reads sign-off's SPEF of the routed
database for both corners and the flow's constraints, buffers
``test_mode`` (8 buffers on 5 nets), repairs setup with a 10 ps margin and
hold with 8 ps, and routes the touched nets again. The repair itself met
its targets in the flow's view::

    setup  26 endpoints, worst -18.5 ps  ->  +9.8 ps (functional endpoints)
    hold   95 endpoints, worst -4.5 ps   ->  117 hold buffers

Detailed routing then had to reconnect 835 nets and ran over the whole
block. It went from 3,604 violations to 2,127 in two passes of about 30
minutes each, and stopped ten minutes into the third on pins without an
access point (DRT-1231 on ``u_ls2.slot_nonzero[21]/SE``,
``u_ls3.pulse_in[5]/SE`` and ``u_bank3.stored_bytes[41]/D``), which the
repair had not touched. No repaired database exists yet. The next attempt
will remove the wires of the nets on such pins too, as is usual for this
router. Until the stage completes it stays out of the chain to the final
views, and the final views are the routed database's.

make signoff
------------

``make signoff THREADS=8`` then ran the command and the project's own
checks on the routed database. With the four failing checks listed in
``signoff/pending`` the verdict is::

    SIGNOFF OPEN mesite_tlm (not signed off): 25 passed; open: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

and the record check passed against ``runs/signoff.csv``. The own checks
that followed all passed, and each failed on its damaged input::

    POWER_RATIO PASS ratio 14.42% (limit 15%)
    CHECK_SKEW PASS          (core_clk 79.1 ps at SS over all sinks, 47.6 ps at FF)
    CHECK_CELLS PASS         (SLVT 0.7%, utilization 51.0%)
    SCAN_SHIFT PASS          (8 chains)
    FOURSTATE PASS
    signoff: 14 passed, 0 failed

What was not run
----------------

* Sign-off of a repaired database.
* A second DRC pass with other windows (``--seed``).
* The project's own checks on a repaired database.
* ``make signoff`` from a clean checkout. Its stages ran one by one in this
  pass, with the recovery of the routed database described above.
