Top checks on bad inputs (top-checks-1)
=======================================

The floorplan check now covers the top as well as the tile, and the top's stages stop on the same
four faults as the tile's. Each was run once on an input that breaks it, to see it fail, as
tile-checks-1 did for the tile. None of these inputs is kept. They were made from the floorplan and
placed DEFs of top-place-5 and its chain file.

Floorplan and scan targets
--------------------------

Besides the real failure of the aspect ratio recorded in top-place-5, a copy of the floorplan DEF
had its die widened by 80 um, the west box of the centre's fence cut to half its width,
``u_hit_table_L0a`` turned by 90 degrees and ``ahb_hsel`` moved to the north edge::

    outline        FAIL  die 804.896 x 120.690 um, aspect 6.67:1 (6:1 within 3%), channels 11.88 and 11.88 um (at most 12), core margins 1.08 1.08 81.08 1.08 um
    utilization    FAIL  67.9% of 17303 um2 at the floorplan, target 53%
    pin_sides      FAIL  1 pins off their edge or layer {ahb_hsel (west)}
    macro_orient   FAIL  21 macros, 1 turned {u_hit_table_L0a.u_mem R270}
    check_floorplan: 4 checks failed

A copy of the placed DEF and chain file had ``u_tile3`` raised by 2.16 um, most R cells swapped to
SLVT, one NOR2 put off the core and one NAND2 into the south channel, ``jtag_tdi`` put on M8, one
chain flop moved 60 um, two neighbours of chain 0 swapped in the chain file, chain 2 cut after 3,000
flops with its gate moved to match, and the lockup latch between ``clk`` and ``hclk`` flops in
chain 1 wired around::

    tile_row       FAIL  8 tiles, 4 west and 4 east of the SRAM block, 2 rows
    vt_mix         FAIL  64080 of 92741 cells SLVT (69.1%, at most 32%)
    keep_outs      FAIL  1 cells outside the core _074356_, 2 cells other than buffers outside the centre _074356_ _076016_
    pin_sides      FAIL  1 pins off their edge or layer {jtag_tdi (west)}
    layers         FAIL  flow routes M2-M7, 1 shapes above M7 (supplies M9) {jtag_tdi pin}
    chains         FAIL  4 chains, 3 broken links ..., 1172 scan flops off every chain, 1 clock changes without a lockup latch {u_ahb.ahb_hrdata\[19\]$_DFFE_PP_}
    balance        FAIL  lengths 4172 4172 3000 4173, within 5% of the longest
    hops           FAIL  longest flop-to-flop hop 60.8 um, at most 40
    check_floorplan: 8 checks failed

A DEF that the reader could not parse (a first, mistyped copy of the fence) stopped the check with
an error and exit 1, which is how a crash or a missing file counts.

Stage checks
------------

==========================  ==================================================  =================================================
check                       bad input                                           result
==========================  ==================================================  =================================================
constraint read             ``scan_en`` misspelt in a copy of func.sdc          stopped: port 'scan_enable' not found
unconstrained endpoints     all four modes on the floorplan, before stitching   stopped in func: 16,689 unconstrained endpoints
macros                      ``u_hit_table_L0a`` at (1, 1) um in R90             stopped: outside the core, in R90, overlaps u_tile0
supplies                    a buffer made without a connection                  stopped: 2 supply pins unconnected
==========================  ==================================================  =================================================

A real fault was also caught during the work: once the placement read every mode, the BIST mode's
case analysis named ``u_mbist.mem_select*``, which the new BIST controller no longer has, and the
stage stopped. The select is the controller's ``running`` flag, which the constraint now names.

Equivalence
-----------

A copy of the placed netlist with one AND2 turned into an OR2 (``_074362_``) did not pass. The
checker used up its budget of 1,200 s and answered INCONCLUSIVE (exit 2) with no trace, so the make
rule failed, but it gave no counterexample. The unchanged netlist is proved in under a minute.

For the tile, a copy of its chain file without the lockup latch of chain 2 gave::

    chains         FAIL  4 chains, 2 broken links {scan_out[2]} {scan_out[2] without a lockup latch}, 0 scan flops off every chain, 0 clock changes without a lockup latch

Not exercised on a bad input: the channel limit alone, which shares its line with the aspect ratio.
