Tile floorplan and placement (tile-place-2)
===========================================

The tile flow through global placement, repair and legal placement on the netlist of tile-synth-2.
The outline keeps the strip's height of 89.1 um and takes the width that gives 58% utilization to
the cells once every flop is a scan flop: 54.432 x 89.1 um, against 60 x 89 um at the plan's
estimate. All 3,383 flops were swapped to scan flops after the floorplan and stitched into four
chains after the first global placement.

===================================  ================  ==============  ==============
figure                               target            tile-place-1    tile-place-2
===================================  ================  ==============  ==============
die                                  60 x 89 um        51.4 x 89.1 um  54.4 x 89.1 um
utilization at the floorplan         58%               57.8%           57.9%
utilization after repair             --                59.0%           59.0%
setup WNS, slow corner, placed       -62 ps or better  +30.9 ps        +25.1 ps
setup TNS, slow corner               --                0               0
hold WNS, fast corner, ideal clock   --                -1.2 ps         -1.1 ps
global route overflow (probe)        --                0               0, 21% of tracks
chain lengths                        within 5%         791 to 792      845 to 846
longest flop-to-flop hop             40 um             15.1 um         16.7 um
SLVT share after repair              at most 32%       11.8%           9.1%
===================================  ================  ==============  ==============

Timing is taken on placement parasitics with ideal clocks and 5% derates, before the clock tree. The
worst setup paths all end in the fit units' split multipliers::

    Startpoint: u_engine.g_unit[8].unit_b[15]$_DFF_P_
    Endpoint: u_engine.g_unit[8].u_multiplier.partial_high[22]$_DFF_P_
             25.1   slack (MET)
    Startpoint: u_engine.g_unit[6].unit_b[8]$_DFF_P_
    Endpoint: u_engine.g_unit[6].u_multiplier.partial_middle[22]$_DFF_P_
             25.9   slack (MET)

The worst hold path runs from the ``rst_n`` pin into its pin register, before any hold repair, which
comes with the clock tree.

The floorplan and scan targets were held by the project's check on both DEFs::

    utilization    pass  57.9% of the core at the floorplan, target 58%
    vt_mix         pass  1369 of 15095 cells SLVT (9.1%, at most 32%)
    layers         pass  flow routes M2-M6, 0 shapes above M6, straps on M6
    chains         pass  4 chains, 0 broken links , 0 scan flops off every chain
    balance        pass  lengths 845 846 846 846, within 5% of the longest
    hops           pass  longest flop-to-flop hop 16.7 um, at most 40

The placed netlist, with scan held off and the scan outputs taken off both sides, was proved equal to
the RTL. The sign-off command's early run on this placed DEF passed lock, placement
(taps), sdc, constrained and exceptions in all four modes.

Not run yet: clock tree, routing, parasitic extraction, DRC and IR drop. The timing views that the
top reads are written from this placement, so they carry no clock tree latency.
