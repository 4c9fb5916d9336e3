Strip outline at 6:1 (tile-place-3, top-place-5)
================================================

In top-place-4 the die came out at 803.952 x 112.860 um, 7.1 to 1 against the 6 to 1 strip that
the specification asks for. The die height was fixed by the tile's 89.1 um and two channels, and
the centre, sized from the top's cell area at 53%, was 308 um wide because the top had come in far
above its plan. The tile's shape is ours to choose, so we made the tile taller and narrower at the
same 58% utilization. The taller die gives the centre more height, which narrows it too.

The tile height is now a setting of the tile flow, derived in a comment beside it, and the top's
floorplan script prints the aspect ratio it reaches::

    outline: tile 50.112 x 96.930 um, channels 11.88 um, die 724.896 x 120.690 um
    outline: centre 263.520 x 118.530 um from x 230.688, 11747 um2 of top cells, 9049 um2 of SRAM block
    outline: aspect ratio 6.01:1

The floorplan check now holds the top's die to 6:1 within 3%, both channels to 12 um at most and
the tiles to one row. It failed for real once during this work. We first set 371 rows (100.17 um),
derived when the top held 14,030 um2 of cells, which gave 6.01 to 1. The crossing pipeline then lost
a fifth of its area, the top fell to 11,744 um2, and the same tile gave::

    outline        FAIL  die 707.616 x 123.930 um, aspect 5.71:1 (6:1 within 3%), channels 11.88 and 11.88 um (at most 12)

We derived the height again from the new area and took 359 rows. Each 1,000 um2 of top cells moves
the aspect ratio by about 0.13, so the check fails again if the top grows or shrinks by more than
about 1,400 um2, and the height must then be derived anew.

Other changes came with the new outline:

* The top's placement and its report now time all four modes together, each with its own scenes at
  the slow and fast corners. With the tile chain outputs gated by ``scan_en & test_mode`` in the
  RTL, func, bist and jtag hold them constant, so only shift times their run to the west edge. That
  run missed by 173 ps in shift while the repair saw func alone, and it meets once shift is repaired
  too.
* Each of the top's own four chains now reaches its ``scan_out`` port through an AND gate with the
  shift enable, as the tile chains do. Before, ``scan_out[2]`` shared the net of a functional
  register deep in the centre and missed its 500 ps output budget in func by 79 ps.
* Repair may rebuild logic outside the centre. Such cells now join the centre's fence before the
  legalizer runs, so the channels keep buffers, inverters and the tiles' tie cells only, and the
  floorplan check fails on any other cell there.
* The electrical repair runs a second time on the legal placement. After the first pass, timing
  repair and legalization had left four pins over their slew limit (two tile inputs and two port
  buffers of tile chain outputs, up to 55 ps over).

==========================================  ================  ===================  ===================
figure                                      target            tile-place-2,        tile-place-3,
                                                              top-place-4          top-place-5
==========================================  ================  ===================  ===================
tile die                                    58% utilization   54.432 x 89.100 um   50.112 x 96.930 um
tile utilization at the floorplan           58%               57.9%                57.9%
top cells (scan flops counted)              --                13,270 um2           11,747 um2
centre width                                --                308.016 um           263.520 um
die                                         --                803.952 x 112.860    724.896 x 120.690
aspect ratio                                6:1 within 3%     7.1:1                6.01:1
channels                                    at most 12 um     11.88 um             11.88 um
VDD and VSS bumps                           --                32 and 30            28 and 28
tile setup WNS, func, slow corner           -62 ps or better  +25.1 ps             +47.5 ps
tile setup WNS, shift, slow corner          -62 ps or better  --                   +340.9 ps
tile hold WNS, fast corner, ideal clock     --                -1.1 ps              -0.9 ps
tile chains, longest hop                    5%, 40 um         845 to 846, 16.7 um  845 to 846, 15.8 um
top setup WNS, func, slow corner            -62 ps or better  -546.1 ps            +32.3 ps
top setup WNS, shift, slow corner           -62 ps or better  +328.9 ps            +159.6 ps
top setup WNS, bist and jtag, slow corner   -62 ps or better  -546.1 ps            +32.3 ps
top hold WNS, fast corner, ideal clocks     --                +2.9 ps              +1.8 ps (bist +10.6)
top pins over a slew or load limit          0                 --                   0
top congested gcells, global route          --                25                   4
busiest channel mouth, M4 and M6            below 65%         38%                  43%
top chains, longest hop                     5%, 40 um         4655 to 4656, 27.2   4172 to 4173, 36.2
top cells after repair                      --                101,506              94,178
==========================================  ================  ===================  ===================

The top's figures of top-place-4 are of the larger RTL, so the timing columns compare the flow and
the RTL changes together. The setup TNS is 0 in every mode at both levels. The worst paths are
ordinary logic, none of them a port in func::

    top, func:  u_core.g_builder[1].u_doublet_builder.trigger[1]  ->  .group_match[5]       +32.3 ps
    top, shift: u_tile6 (chain end, falling edge)  ->  scan_out[30]                       +159.6 ps
    tile, func: u_engine.g_unit[2].u_multiplier.partial_middle[1]  ->  .product[35]        +47.5 ps

Without the second electrical repair, two placements of the same netlist and scripts (one of them
in CI) gave a func setup slack of +69.6 ps and +76.2 ps, and one with the repair ahead of
legalization +100.6 ps. With it the slack is +32.3 ps. We have not separated the cost of that repair
from the spread between runs, which is some tens of picoseconds.

The placed top netlist was proved equal to its RTL, with the tiles and SRAMs as black boxes and the
scan outputs taken off (40 s). The sign-off command's early run on the placed top passed lock,
placement (taps), sdc, constrained and exceptions in all four modes, in 8 to 10 minutes, on the
placement before the second electrical repair. ``signoff/dtf_top.bumps.toml`` was written again
from the new outline (``make top-bumps``).

The pictures ``runs/dtf_top_placed.png`` and ``runs/dtf_tile_placed.png`` are drawn from the placed
DEFs of this run by ``make top-picture`` and ``make tile-picture`` (``flow/common/picture.tcl``,
scaled by ``flow/common/shrink_picture.py``).

All figures rest on placement parasitics, ideal clocks, 5% derates and the SRAMs' typical-only
views, so they are estimates. Not run: clock tree, hold repair, routing, extraction and IR drop at
the top. The specification's floorplan section still gives the first cut of 60 x 89 um tiles and a
680 x 113 um die.
