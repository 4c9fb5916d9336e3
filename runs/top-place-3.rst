Top floorplan and placement (top-place-2 to top-place-4)
========================================================

These runs take the full top netlist (80,909 cells after synthesis, 18,716 registers) with the tile
as a black box on the tile flow's placed views. top-place-2 and top-place-3 read views of a tile
51.408 um wide, and top-place-4 the later views of a tile 54.432 x 89.1 um. The outline of
top-place-4 comes from the floorplan script as follows:

* die height: the tile's 89.1 um and two channels of at most 12 um, rounded down to whole rows, gives
  410 rows and a die of 112.86 um, with channels of 11.88 um;
* centre: 13,270 um2 of top cells once every flop is a scan flop, at 53% of the centre less the SRAM
  block (96.88 x 89.52 um, 9,049 um2 with its halo), gives 307.9 um, rounded to 308.016 um;
* width: four tiles at a pitch of 60.48 um on each side, 6.048 um from the die edge and from the
  centre, gives 803.952 um, so the strip is 7.1 to 1 rather than the planned 6 to 1.

The top came out at about three times the plan's 17,000 cells, which is what widens the centre.

In top-place-2 the legalizer moved the repair buffers and lockup latches that fell inside the centre
out of it, because cells of no group may not stand in an inclusive region. They went into the
channels and gaps, and nets of the centre were carried through the channels. top-place-3 adds every
new cell that lies in the centre to the fence before each legalization (1,777 cells). The netlist of
the two runs is the same, and only the positions differ.

====================================  ================  ============  ============  ============
figure (func mode unless stated)      target            top-place-2   top-place-3   top-place-4
====================================  ================  ============  ============  ============
setup WNS, slow corner                -62 ps or better  -1280.8 ps    -534.2 ps     -546.1 ps
setup TNS, slow corner                --                -432.3 ns     -9.65 ns      -9.84 ns
setup WNS without tile scan outputs   -62 ps or better  --            +30.4 ps      +10.1 ps
hold WNS, fast corner, ideal clocks   --                +2.1 ps       +2.0 ps       +2.9 ps
congested gcells, global route        --                441           15            25
busiest channel mouth, M4 and M6      below 65%         91%           38%           38%
chain lengths                         within 5%         4655 to 4656  4655 to 4656  4655 to 4656
longest flop-to-flop hop              40 um             27.4 um       27.4 um       27.2 um
cells, top only                       --                102,098       102,098       101,506
====================================  ================  ============  ============  ============

In top-place-2 the worst path ran from a neighbor-list read register to the seed dispatcher's queue
through four evicted buffers of about 250 ps each. In top-place-3 and top-place-4 the only failing
endpoints in func, bist and jtag are the 32 tile chain outputs, for example (top-place-3)::

    625.0  625.0   clock clk (fall edge)
    109.3  734.3 v u_tile7/scan_out[3] (dtf_tile)
     ...   1249.2 v scan_out[35] (out)
   -500.0  715.0   output external delay
           -534.2   slack (VIOLATED)

The tile ends each chain with a negative-level lockup latch, so its ``scan_out`` changes half a
cycle late, and ``u_tile7`` lies about 720 um from the west edge. Against the 40% output budget that
the specification sets for every port outside shift, this cannot be met by placement. It is a
listed miss until the chain ends are settled between the levels.

The modes of top-place-4:

==========  ==================  =================  ============
mode        setup WNS (slow)    setup TNS (slow)   hold WNS
==========  ==================  =================  ============
func        -546.1 ps           -9.84 ns           +2.9 ps
bist        -546.1 ps           -9.84 ns           +4.0 ps
jtag        -546.1 ps           -9.84 ns           +2.9 ps
shift       +328.9 ps           0                  +2.9 ps
==========  ==================  =================  ============

Without the tile chain outputs, the worst func endpoint of top-place-4 is a tile chain input,
``u_tile5/scan_in[0]``, at +10.1 ps: it runs about 560 um from the west edge behind a 500 ps input
delay.

Channel crossings at the mouths next to the centre, top-place-4 (nets crossing each horizontal layer
over the channel's 11.88 um)::

    channel south-west mouth: M2 96 of 330 tracks (29%) M4 102 of 247 tracks (41%) M6 60 of 185 tracks (32%)
    channel north-west mouth: M2 102 of 330 tracks (31%) M4 101 of 247 tracks (41%) M6 64 of 185 tracks (35%)
    channel south-east mouth: M2 94 of 330 tracks (28%) M4 93 of 247 tracks (38%) M6 58 of 185 tracks (31%)
    channel north-east mouth: M2 78 of 330 tracks (24%) M4 86 of 247 tracks (35%) M6 53 of 185 tracks (29%)

The sign-off command's early run on the DEF of top-place-3 passed lock, placement (taps), sdc,
constrained and exceptions in all four modes, in about nine minutes. It read a temporary design file
that lists the RTL, because the top's own design file did not exist yet.

All figures are on placement parasitics with ideal clocks, 5% derates and the SRAMs' typical-only
views, so they are estimates. Not run: clock tree, hold repair, routing, extraction, IR drop. The
stages were run by hand: the make flow needs the top's design file, and the shared constraint check
stops on two timer warnings that concern the kit's fast library and the tied pins of the tile model,
not the constraints, so those two were set aside for these runs.
