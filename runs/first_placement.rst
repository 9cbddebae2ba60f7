First placement of the full design
==================================

``make place THREADS=8`` on commit 96f96ef took the RTL with
``PENDING_ENTRIES = 3`` through synthesis (130 s), floorplan (24 s), scan
swap and global placement with stitching (77 s) and timing-driven
placement with repair (629 s, 2.6 GB peak). The picture of the placed
block is ``doc/img/mesite_tlm_placed.png``, made by ``flow/picture.tcl``
and scaled down by ``make picture``.

What the reports say (``build/mesite_tlm/reports/4_place.txt``)::

    utilization 46.9 % (cells, taps and macros over 32482 um2 of core)
    setup worst slack slow 11.6 ps
    setup total negative slack 0.0 ps
    hold worst slack fast -13.8 ps
    cells 52829

    u_bank2.u_byte_ram.u_macro/raddr_in[4] (fakeregfile_128x64)  811.9  800.3   11.6 (MET)
    u_bank2.u_byte_ram.u_macro/raddr_in[5] (fakeregfile_128x64)  811.9  798.4   13.5 (MET)
    u_bank2.u_packet_ram.u_macro/raddr_in[4] (fakeregfile_128x64)  811.9  796.9   15.0 (MET)

The closest paths run from the sweeper's entry register through the bank
arbiter and the entry select into both macros' read address, about 12
gates and 4 buffers in the grant cycle, with a 37 fF net of 204 ps slew
into the two macros. A second group ends on the entry valid bits through
the same grant logic (+23.9 ps). Both meet with ideal clocks. The margin is
thin once the macros' clock arrives after the tree, so registering the
sweeper's candidate entry is the first RTL change to try if the tree costs
slack there.

Hold at FF misses by 13.8 ps from ``u_ls0.write_address[3]`` into the
macro's ``waddr_in``, whose Liberty asks 50 ps of hold. This is left to hold
repair after the clock tree.

Every cell is LVT (9 RVT cells stay where the mapping kept them), so the
SLVT share is 0%. The floorplan check passed on the floorplan and on the
placed database, with chains 0 to 6 of 1,534 to 1,535 flops on
``core_clk`` and chain 7 of 71 flops on ``ts_clk``.

Not run on this database: the clock tree, routing and every sign-off check
but the early one, which passed lock, placement, sdc, constrained and
exceptions on the stitched database.
