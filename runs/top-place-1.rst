Top scan chains and the centre fence (top-place-1)
==================================================

The first top placement ran on the netlist of the register block, TAP, BIST controller and SRAM
wrappers, before the pipeline's RTL was written (3,249 cells), and on a development abstract of the
tile (60 x 89 um) before the tile's own views existed. The channels, the tile gaps and the SRAM
block's pin channels were kept free by soft placement blockages only. The stage stopped when the
chains were stitched::

    scan: 748 core and 87 fabric flops
    chain 0 has a hop of 95.4 um, from (350.7, 26.1) to (272.6, 8.8)

The flop at (350.7, 26.1) sits in the pin channel between ``u_hit_table_L0a`` and
``u_hit_table_L0b``. Soft blockages keep the global placer out, but the legalizer and repair still
put cells into the channels, and from the middle of the SRAM block no walk reaches another flop
within 40 um.

The fix is a fence. Every cell of the netlist is a member of an inclusive region made of the four
boxes of the centre around the SRAM block (west and east sides, north and south bands), so every
flop lies in that ring, and the chains walk it clockwise in one serpentine. Cells that repair adds
later are not members, so the channels and gaps still take buffers. The AHB flops sat in two groups
(top and bottom of the west side, near their pins), so each group of hclk flops now joins the walk
between two lockup latches, and the largest group ends chain 3.

=================================  =================  ==================================
figure                             top-place-1        same netlist, with fence
=================================  =================  ==================================
stage reached                      stitching, failed  legal placement
longest flop-to-flop hop           95.4 um            36.8 um
chain lengths                      --                 208, 209, 209, 209
lockup latches                     --                 3 (clk to hclk twice, hclk to clk once)
=================================  =================  ==================================

The placed timing of that netlist was not used, since most of the design was missing.
