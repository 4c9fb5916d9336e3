Top clock tree, routing and ECO from make (top-route-3)
=======================================================

The top went from placement to GDS through ``make top-gds`` with four threads, on the routed
tile's views. It is the first top built by make alone, with three changes after top-route-2.

Changes
-------

Top-route-2 hung each SRAM clock pin on the nearest register leaf. Those leaves then reached
71 ps of slew at the typical corner (limit 60 ps). Now ``flow/top/cts.tcl`` gives each SRAM a
clock buffer of its own beside its pin, fed from the net above its nearest leaf, so the SRAM
is clocked with the flops of that leaf and the leaf keeps its load. The 13 buffers stand 5.6
to 36.8 um from the leaves that they copy::

    sram clock: u_hit_table_L1a.u_mem buffered from clknet_9_17__f_clk, 30.2 um from its leaf
    sram clock: u_neighbor_list_in.u_mem buffered from clknet_9_46__f_clk, 8.3 um from its leaf

Repair at global route overflowed the channels in top-route-1 and is gone from
``flow/top/route.tcl``. The last misses are repaired by a new stage, ``flow/top/eco.tcl``, on
the routed database: it extracts the wires, repairs setup and hold, legalizes only new and
resized cells and reroutes the nets whose pins changed. Its first version kept a setup margin
of 8 ps.

The stage check of the final database stopped on three AHB inputs that drive nothing
(``ahb_haddr[1:0]``, ``ahb_htrans[0]``), which the timer lists as endpoints once parasitics
are read. ``flow/common/checks.tcl`` now names such inputs and passes over them.

Results
-------

===============================  ==============  ==============  ==================
figure (slow setup, fast hold)   after tree      routed          after ECO, final
===============================  ==============  ==============  ==================
setup WNS, func, bist, jtag      -51.8 ps        -72.1 ps        +9.6 ps
setup TNS, func                  -121.5 ps       -174.0 ps       0
setup WNS, shift                 +78.1 ps        +5.9 ps         +115.6 ps
hold WNS, every mode             +10.0 ps        -3.4 ps         +8.0 ps
router violations, antennas      --              0, 0            0, 0
global route, derated overflow   --              613 edges       --
===============================  ==============  ==============  ==================

The ECO resized 31 cells for setup and 452 for hold, and added 175 hold buffers, with 1,265
nets routed again and no violations. The worst path before it ran from ``scan_in[33]`` along
27 buffers to ``u_tile7``.

Sign-off (run dtf_top of 17:00) then passed slack (setup +5.4 ps, hold +6.8 ps), clocks (slew
35.1 ps at TT) and IR drop. The project's flat timing of both levels (``make flat-timing``)
read the same scan-in path 17 ps worse than sign-off, which times the tile by its Liberty view,
and failed setup by 11.9 ps on two paths into ``u_tile7``. The ECO's setup margin was raised
to 30 ps (top-route-4, in top-signoff-2.rst).
