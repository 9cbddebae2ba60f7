Trial synthesis and the pending-update cache size
=================================================

The first synthesis of the full design fixed ``PENDING_ENTRIES``. We ran
``flow/synth.tcl`` at the slow corner (SS libraries, LVT first) on the RTL
of commit 838921f, once for each allowed size, with the parameter set on
the top by ``read_slang -G``. Macros are black boxes, and the cell counts
include buffers, ties and the 290 clock gates.

.. list-table::
   :header-rows: 1

   * - ``PENDING_ENTRIES``
     - cells
     - flops
     - area including macros (um2)
   * - 3
     - 51,121
     - 10,826
     - 13,999.6
   * - 4
     - 52,660
     - 11,310
     - 14,212.7
   * - 5
     - 53,330
     - 11,794
     - 14,392.6
   * - 6
     - 54,950
     - 12,278
     - 14,624.7

Each entry adds 121 flops in each bank, and 670 to 1,620 cells over the
four banks (170 to 400 a bank), near the plan's 360 cells an entry in each
bank. Three
entries come nearest the planned 50,000 cells, so the top now sets
``PENDING_ENTRIES = 3``. Three is also the minimum for exact forwarding
(the specification, section Pending-update cache), so the larger sizes
would buy area and nothing else.

At three entries the standard cells take 6,884 um2 against the plan's
estimate of 7,700 um2, and the macros 7,116 um2. At the starting
utilization of 46% the core comes to about 30,400 um2.

Not run here: placement and timing at each size. Only the chosen size goes
on through the flow.
