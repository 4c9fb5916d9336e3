Top clock tree, routing and first sign-off (top-route-1, top-route-2)
=====================================================================

The top went from its placed database (top-place-5) through the clock trees, global and detailed
routing, fill, extraction and GDS, on the routed tile's views in ``build/tile/final/views``. The
sign-off configuration now names those views for ``dtf_tile``. The stages are ``flow/top/cts.tcl``,
``route.tcl`` and ``finish.tcl``, with the GDS merge in ``flow/top/merge_gds.py``. Each was run by
hand with the commands of ``flow/top/backend.mk`` and four threads, not through make.

Clock trees
-----------

The tree builder balances the eight tile clock pins against the centre's flops with the insertion
delay in the tile's timing views (153 to 212 ps at the slow corner). The SRAM clock pins are taken
off the tree before it is built and joined to the nearest leaf that comes from ``clk`` through
buffers alone. A first try joined some SRAMs to leaves behind clock gates, which would have stopped
their clocks with the gates' enables, and was stopped before repair. The ``scan_en`` tree is built
behind the gate that qualifies ``scan_en`` with ``test_mode``. It first went on the port buffer's
net, whose single load is that gate, and left the 1,679 slew buffers behind the gate in place. The
fixed script took them out and built a tree of 565 buffers over 16,866 pins. The routed database
comes from the fixed script.

Global route and repair (top-route-1)
-------------------------------------

Repair on global-route parasitics inserted 29,679 buffers in 27,088 nets, most of them for nets
into or over the tiles that the repair wanted sharper edges on, though no limit asks for it. It took
30 minutes, and the setup slack fell from +2 ps to -2,025 ps. The incremental reroute behind it
overflowed on 8% of the die (174,730 tracks, up to 428% at the hit ports)::

    [WARNING GRT-9012] 8% of the die asks for more than detailed routing can fill, up to 428% near (315.8, 17.1) um.
    [ERROR GRT-0232] Routing congestion too high.

Repair at global route is now left out, and the last misses go to an ECO on the routed database.
Without it the global route leaves 627 tracks over the derated capacity on 600 gcell edges, all with
free tracks, and the detailed route ends in 34 s with no violations and no antenna faults.

Results (top-route-2)
---------------------

========================================  =================  ==================  =====================
figure                                    after clock tree   global route        routed, sign-off
========================================  =================  ==================  =====================
setup WNS, func/bist/jtag, slow           -55.5 ps           -68.3 ps            -23.6 ps
setup TNS, func, slow                     -131.7 ps          -801.0 ps           -58.5 ps (8 ends)
setup WNS, shift, slow                    +76.2 ps           +19.3 ps            +155.8 ps
hold WNS, every mode, fast                +10.0 ps           -12.2 ps            +4.7 ps
router violations, antennas               --                 --                  0, 0
clock pin slew at TT (limit 60 ps)        --                 --                  71.0 ps, 120 pins over
clock skew, latency (sign-off)            --                 --                  52.6 ps, 398 ps
IR drop, VSS (top's share 1.9%)           --                 --                  2.76%
placed cells                              --                 --                  98,686
========================================  =================  ==================  =====================

The worst setup path runs from ``scan_in[33]`` to ``u_tile7/scan_in[1]`` in func, along a string
of 20 buffers from the west edge to the far east tile. The next ones end on the hit-table write
registers (``u_core.table_write_data[171]``, from ``hit2_valid``) at -19.0 ps. The flow's own report
and sign-off agree on the routed slack to 2 ps.

The sign-off command ran the groups timing and layout alone
(``--only timing,layout --out build/signoff/dtf_top.timing_layout``, 49 minutes)::

    FAIL  ir           fail drop/VSS: 2.7626 % (at most 1.9), 19.3 mV at u_hit_table_L1a.u_mem (373.832, 19.056)
    FAIL  slack        fail setup/func/SS: -0.023583 ns (at least 0), scan_in[33] to u_tile7/scan_in[1]; 8 of 34997 endpoints miss
    FAIL  clocks       fail slew/func/TT: 71.007 ps (at most 60), u_core.u_list23_port.rdata[2]$_DFFE_PP_/CLK; 120 of 16789 pins over
    PASS  routing      6 of 6 items passed

Placement, power, grid, macros, electrical, parasitics, corners, constrained, exceptions and sdc
passed. The three misses stand in ``signoff/pending``.

Not run
-------

No whole sign-off run was made. Of the groups, function, logic and project were not run, and the
decks (DRC and LVS) were started on the GDS and stopped before they ended, so there is no DRC count
from the kit's deck. The fakeram SRAMs have no layout in the platform and are empty cells of the
GDS. The flow's final report stopped on three inputs that it finds unconstrained (``ahb_haddr[0]``,
``ahb_haddr[1]``, ``ahb_htrans[0]``) after it had written the database, netlist and parasitics,
while sign-off's constrained check passed. No ECO was run, and no flat timing across the tiles.
The tile's own sign-off did not pass at the time, so the top's levels check cannot pass either.
