Tile clock tree, routing and sign-off (tile-route-3)
====================================================

The fitter tile was taken from its placed database through the clock tree, routing, fill, GDS and
its views for the top, and each layout went through a whole sign-off run in the four modes.
tile-route-1 ran on the 48.8 x 100.2 um outline. tile-route-2 and tile-route-3 ran on the
50.1 x 96.9 um outline of the 6:1 strip, which replaced it during the work. The stages are
``flow/tile/cts.tcl``, ``route.tcl`` and ``finish.tcl``. The GDS is streamed by
``flow/common/stream_gds.py`` and the views are written by ``flow/tile/final_views.tcl``. From the
placed database to the GDS and views takes about a minute and a half on four threads, and a whole
sign-off run takes 17 to 22 minutes.

===================================  ===============  ==============  ==============
figure (sign-off unless noted)       tile-route-1     tile-route-2    tile-route-3
===================================  ===============  ==============  ==============
die                                  48.8 x 100.2 um  50.1 x 96.9 um  50.1 x 96.9 um
setup WNS, slow corner, all modes    +32.1 ps         +34.6 ps        +38.2 ps
hold WNS, fast corner, all modes     +5.8 ps          +6.8 ps         +6.6 ps
hold WNS inside the tile, fast       +8.4 ps          +7.7 ps         +8.4 ps
TNS, setup and hold                  0                0               0
global route overflow                0                0               0
router violations                    0                0               0
DRC markers judged                   0                0               0
wire length                          68,837 um        68,778 um       68,259 um
cell area                            2,805 um2        2,811 um2       2,810 um2
utilization                          61.9%            62.4%           62.4%
scan_en pin to last SE, slow (flow)  not taken        950 ps          330 ps
IR drop                              0.27%            0.22%           0.22%
power, workload                      7.33 mW          7.29 mW         7.29 mW
===================================  ===============  ==============  ==============

The hold WNS of all modes comes from the input ports (``cfg_data[6]`` and ``seed_data[34]`` into
their pin registers). The row below it is the worst register-to-register check, always a scan input
between neighbouring flops, read from the sign-off parasitics in a session of our own.

Clock tree
----------

The tree is built from LVT BUFx12, BUFx12f and BUFx16f cells, with clock wires estimated at M5's
resistance and a skew bound of 20 ps. It has 191 buffers in five or six levels over 3,387 sinks,
47 of them clock gates. At sign-off in tile-route-3 the registers see the clock 163 ps after the
clock pin on average at the slow corner (121 ps typical, 98 ps fast). Skew is 11 ps, slew at the
clock pins 27 ps, and every register at a port lies within 6 ps of the mean.

Scan enable
-----------

In the first two runs ``scan_en`` kept the slew buffers that placement gives it. They were strung up
to ten deep across the tile and reached the last scan flop about 950 ps after the pin at the slow
corner. For tile-route-3 the clock stage takes them out behind the port buffer and has the tree
builder put a balanced tree in their place: 149 BUFx4 cells in three levels, with every SE pin at
the same depth. Its nets count as clock nets, so later repairs leave the tree as it is. The flow's
SDC times ``scan_en`` at 800 MHz, and the latest SE pin now has 694 ps of slack (170 ps with the
chain). Sign-off holds ``scan_en`` by case analysis in every mode, so this figure is the flow's own.

Hold margin
-----------

The flow repairs hold at the fast corner with 8 ps of margin after the tree and 6 ps on the global
routes. That costs about 570 hold buffers, nearly all on scan inputs. The flow's own extraction then
reads 8 to 9 ps, and sign-off reads 1.3 to 2.4 ps less. The tile keeps at least 6.6 ps at every
check, so the 4 to 6 ps that flat timing at the top takes off a block's hold is still covered.

Routing
-------

Global routing ends with no overflow and 23% of the tracks on M2 to M6 in use, and detailed routing
closes in six passes with no violations. The route stage stops on any router or antenna violation.
That stop was seen to fail once: a one-pass route of the same database left 1,053 violations and the
check stopped with ``detailed route left 1053 violations``. The GDS stream stops on a cell without a
layout. With the SLVT cell layouts left out it stopped with ``stream: 38 cells have no layout``.

Sign-off
--------

tile-route-3 went through two whole runs. The first one failed coverage only on its pending row,
which nothing failed under any more once the phase clocks of ``fit_engine.sv`` had constants for
their sensitivity lists (95.1% of lines and 91.4% of branches covered). The row was removed, and
the second run on the same layout gave::

    PASS  slack        60 of 60 items passed, 866 s
    PASS  clocks       20 of 20 items passed, 1042 s
    PASS  routing      6 of 6 items passed, 270 s
    PASS  drc          3 of 3 items passed, 1114 s
            note: 11937 markers lie in 12 rules that stock blocks break too, and are not judged
    PASS  lvs          7 of 7 items passed, 89 s
    PASS  record       16 of 16 items passed, 0 s
    figures: ... setup_slack_ns=0.03815 hold_slack_ns=0.006594 ...
    SIGNOFF OPEN dtf_tile (not signed off): 25 passed; open: mutants, structure

The structure item was the unread ``seed_data[35]``, the header flag of a seed beat, which the
configuration now lists as an allowed unread input with its reason. A run of the structure check
alone then passed 7 of 7 items, and its pending row was removed. What stays open is the mutant score
of the bench, 73.3% against at least 85, which has its row in ``signoff/pending`` and belongs to the
bench, not to the layout. tile-route-1 also failed the bench and the gate-level runs on the
``cand_stall`` case (crossing 5 gave 0 of 5 candidates), on the RTL as well as on both netlists.
That case passed in the later runs after changes outside the tile's layout. The record check had no
row in ``runs/signoff.csv`` until tile-route-2 and tile-route-3 were run to write one.

Not run or not checked here: flat timing across the top and the tile, because the top is not routed
yet. The top still reads the views of the placed tile, and the routed views in
``build/tile/final/views`` have not been read by it. Sign-off does not judge the tile's Liberty
against its layout, and its DRC covers 36 of the 60 windows of 10 um.
