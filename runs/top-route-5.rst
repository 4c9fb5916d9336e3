Top after the review of the first full pass (top-route-5)
=========================================================

This record covers the changes to the top between top-signoff-2 and the closure runs, and what
the flow reported for each. Every build ran with four threads.

Changes
-------

Two RTL changes answer the worst setup paths of top-signoff-2::

    0.0170 ns  hit3_valid to u_core.table_write_data[193]         func, jtag
    0.0171 ns  scan_in[32] to u_tile7/scan_in[0]                  bist   (+3.5 ps in flat timing)

The first path ran from the stream's valid through the loader's write request into the enable
of the 64 write-data registers of its layer, behind a 560 ps input budget. The SRAM's write
enable is registered and qualifies the data a cycle later, so the registers now take the
stream's data in every cycle and the valid no longer fans out. The second path was the 700 um
route from a west-edge scan port to the far tile's chain, timed at 800 MHz outside shift only
because the budget of every port holds there. The tiles' scan inputs now pass AND gates on the
shift enable, as their outputs already did, so no scan port is timed at the core clock outside
``shift``. The bench, coverage and mutants of the top passed on the new RTL (top_bench2: 16 of
16 items, 97.9% lines and 94.1% branches, 29 of 30 and 16 of 20).

The outline is fixed in the settings (tile 50.112 um wide, centre 263.52 um), the bumps are one
50 um checkerboard array, and M8 and M9 carry straps of 1.8 um at 5.6 um a net (Engine
specification, Bumps). The spare cell groups came in from spares-1.

The first clean-clone run of ``make signoff`` then failed two checks of the top::

    fail synchroniser/u_ahb.core_req: ... stage 1 of 2 (u_regs.u_sync.stage1[0]) must feed one
         flip-flop of its own clock and nothing else, and feeds scan_lockup_4105_3, u_regs.u_sync.stage2[0]
    fail slew/func/SS: 1 pins over; worst _076876_/A 0.3365 ns (at most 0.32)

With the spares in place the walk of the top chains put a fabric group right after the
synchronizer's first stage, so its output drove the group's lockup latch. ``scan_chains.tcl``
now moves such a flop back by one place, behind the flop before it, and keeps a group from
ending on a first stage. The slew miss was the scan enable's net from its port buffer
(``BUFx2``) to the shift-enable gate, 235 um long once routed, which the placement's estimate
had kept under the limit. The ECO stage now runs ``repair_design`` with a 10% margin on the
extracted wires before the timing repair.

Results
-------

Figures from the flow's own reports (slow setup, fast hold, every mode but shift):

=====================================  ===============  ===============  ===============
build                                  routed           after ECO        ECO
=====================================  ===============  ===============  ===============
top-route-4 (before)                   -18.8 ps setup   +15.2 / +8.0 ps  --
RTL, outline and grid, no spares       -4.3 / +2.8 ps   +40.5 / +8.1 ps  143 cells
with spares (first closure run)        -42.6 / -0.6 ps  +49.8 / +7.9 ps  144 cells
with spares, scan order and slew fix   +4.5 / -1.2 ps   +33.2 / +7.9 ps  204 cells, 1,232 nets
=====================================  ===============  ===============  ===============

Each build routed with no router or antenna violation. The first closure run passed DRC and LVS
with the new straps and spares, and its IR solver output read 9.58 mV (1.37%) on VDD at
``u_hit_table_L0b`` and 8.84 mV (1.26%) on VSS, against 1.35% and 1.39% from the mesh estimate.
That run was stopped before its verdict once its two failures were known. The sign-off figures
of the final build are in the closure record.
