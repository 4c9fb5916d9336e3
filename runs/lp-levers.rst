Levers of the power-recovered part, tried one by one (lp-levers)
================================================================

Each idea was judged by the project's own power estimate and then, for the ones that stood, by
sign-off's power check. The estimate (``make GRADE=lp tile-estimate-STAGE``,
``tools/power_estimate.tcl``) plays the workload's port activity through the saved stage's
netlist at the typical corner (``build/activity/*_ports.vcd``, dumped by the simulator from the RTL
bench with ``scripts/port_dump.sv``) and reports the power on placement, global-route or
extracted wires. On the tile it reads 0.7% above sign-off (8.978 against 8.919 mW on the released
tile, 8.297 against 8.239 on the part's). On the top it reads the own logic about a quarter low,
since the tiles' outputs move at random in its simulation, but it followed sign-off's changes to
within 0.1 mW. At placement the top's estimate is no guide for the flops, whose clock is still
ideal there, so the top was judged from the clock-tree stage on.

Tile
----

Estimates on the final, extracted layout, with setup slack at the slow corner in func mode. Each
row adds to the row it names.

=====  ======================================================  =========  ========  ===========
row    idea                                                    estimate   setup     start
                                                               (mW)       (ps)      utilization
=====  ======================================================  =========  ========  ===========
rel    released tile (sign-off 8.919)                          8.978      +25.4     57.9%
1      clock cells x4f, x6f, x8 under an x12f root             8.882      +25.1     57.9%
2      1, synthesis weighed by the workload at 0.3             8.795      +23.7     58.6%
3      2, placement and repairs priced by the workload         8.702      +7.1      58.6%
4      3, leaf clusters of 48 flops within 40 um               8.529      +11.3     58.6%
5      4, clusters within 50 um on x4f and x6f alone           8.512      +34.0     58.6%
6      5, weight 0.7, best of four draws                       8.387      +11.9     58.9%
7      6, placement density 0.76 in place of 0.68              8.340      +30.4     58.9%
8      7, power priced at twice the area (chosen)              8.297      +34.8     58.9%
=====  ======================================================  =========  ========  ===========

Tried and left: clusters of 32 within 30 um (8.639 against row 4), of 64 within 60 um on x6f to
x12f (8.562), of 64 within 40 um (8.519); pricing at three times the area (8.678 at row 3, 8.676
at row 4) and at half (8.345 at row 7); weights of 0.4 and 0.5 (8.426 to 8.452 at row 5), eight
draws (8.378 at row 6), density 0.82 (8.389 at row 8). A weight of 1, with the clock gates described
below, read 8.559 at row 1 but started at 59.3%, outside the band of finding 25.

Synthesis with a weight on power also puts in clock gates of its own wherever registers have an
enable. In the tile it made seven gates for 30 bits (8.228 mW estimated at row 6, 8.170 by sign-off),
at the top 400. Their test enable is tied low, so scan shift would stop behind them, and at the top
the BIST mode's case analysis closes some of them for good, which left 168 registers unclocked in
that mode and stopped the placement. The synthesis script therefore turns that gating off
whenever it weighs power, and the part keeps the clock gates of the RTL (lever 5 not taken).

Recovery after routing (lever 4) was tried as a stage of its own, ``repair_timing -recover_power
100`` on extracted wires with the port buffers and trees held. On the row-2 layout it sized 1,334
cells (160 down, 1,160 to a slower threshold) and took the estimate from 8.795 to 8.722 mW, with
setup down from +34.2 to +5.3 ps. On every layout placed with the workload's pricing it changed no
cell at any setup margin from 5 to 20 ps, while a layout placed without it took 1,029 changes.
Pricing gave more than recovery, so the stage was dropped.

Sign-off on the chosen tile (run lp-closure-1): 8.2388 mW, setup +43.5 ps, hold +6.5 ps.

Top
---

Sign-off's power check on each routed top, with the tiles of the chosen tile layout counted at
their run's 8.2388 mW where that run is named, and the top's own cells and SRAMs alone otherwise.

=====  ======================================================  ==============  ==============
row    idea                                                    own and SRAMs   engine (mW)
                                                               (mW)
=====  ======================================================  ==============  ==============
rel    1.1 after its change                                    72.03           143.38
1      synthesis weighed at 0.7, clusters of 48 within 50 um   70.89           (136.80)
       on x4f to x8, placement and repairs priced at 1
2      1, priced at twice the area (chosen)                    70.71           136.62
3      2, clock cells x6f, x8, x12f                            71.85           137.76
=====  ======================================================  ==============  ==============

Row 1's engine figure adds the eight tiles by hand. In row 1 the clock trees went from 5.42 to
4.26 mW, timing repair from 1.71 to 1.53 mW, while slew and load repair stayed at 2.5 mW (the
estimate read -1.08 mW against sign-off's -1.14). Row 3's larger leaf buffers cost 1.1 mW more
than row 2's small ones. The first run with the workload's synthesis gates stopped at placement
(see above).

Register groups clocked more often than they change
---------------------------------------------------

``scripts/register_activity.py`` reads a full RTL dump of each level's workload run and the
synthesized netlist, and lists the registers outside the RTL's clock gates whose bits change in
fewer than a tenth of the clock cycles. It prices each at 0.55 uW a flop held and clocked, the
power of the top's configuration flops in the baseline table.

In the tile, 3,222 of 3,383 flops sit behind the RTL's gates, and no free group of eight bits or
more changes in under a tenth of the cycles but ``u_seeds.outer_mask`` (8 bits).

At the top, 2,594 free-running flops change that seldom, 1.4 mW in all. The grid totals of the
isolation sum, ``u_core.u_isolation.total`` (64 cells of 18 bits), are loaded every cycle with
their sum and change in 1.2% of the cycles, 0.63 mW. The candidate buffer
``u_core.u_cand_out.cand_data`` (128 bits, 0.8%) adds 0.07 mW, and the configuration, window and
drop-count registers of ``u_regs`` and ``u_core`` some 0.02 mW each. The change that the isolation
totals would take, for a later revision: in ``rtl/core/isolation.sv`` each cell loads only when
one of its arrivals is non-zero, or on clear or reset, through a ``clock_gate`` whose
``test_enable`` is the core's scan test enable, as the RTL's other gates have it. That is about
0.6 mW of the top's 20.5 mW of own logic.
