Function checks of the RTL
==========================

The sign-off command's function checks were run on the RTL and the
twelve-run bench, coverage and goals on commit bdfbc6e and mutants on
fa020c8, whose bench differs only in the start values fixed below. Each
check ran in a folder of its own.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figures
   * - bench
     - pass, 12 runs in about 5.6 s
     - events_per_kcycle 2000, samples_per_kcycle 2000
   * - mutants
     - pass
     - 28 of 30 caught over all modules, 19 of 20 in control logic
   * - coverage
     - pass
     - lines 99.4% (702 of 706), branches 99.1% (349 of 352)
   * - goals
     - pass
     - both throughput goals at 2000, the locked minimum

The first mutant run on commit c86aba6 (eleven runs) left five survivors.
Two of them led to better tests. A reset synchronizer whose test bypass
ignores the port is now caught by the run ``test_mode``, which resets each
domain in mid-traffic with ``test_mode`` high. A histogram that forwards a
read-clear's old value to the next sample of the same word is now caught
by ``clear``, which grants the read-clear in the one free cycle between
samples.

Three survivors stay, because nothing at the ports can show them:

* ``test_mode`` stuck at 0 on the SE pin of one histogram clock gate. The
  functional enable already covers every cycle in which the unit's
  outputs can change.
* The packet macro's read enable of one bank stuck at 1. The extra reads
  come only in cycles with no operation, and their data reaches no
  register that is used.
* The copy slot's packet value loaded on every add-stage operation. The
  load then lands on a free slot, which the next real copy overwrites
  before it is read.

The lines and branches not covered are the egress path that holds a
response while the export packet is stalled (``tlm_egress.sv`` lines 86 and
87), one management branch (``tlm_mgmt.sv`` lines 162 and 163) and the
saturation of a bank's overflow count (``tlm_counter_bank.sv`` line 523),
which needs over 4 x 10^9 lost events.

The bench also passes from all-ones and from three random starts of every
flop and variable (Verilator with ``--x-initial unique``). The first such
runs failed because the bench read a planned lane step from its
associative array before checking that it existed, which created the entry
with a random default. Not run: the gate-level simulation of the
synthesized and final netlists.
