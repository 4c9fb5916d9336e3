Engine interface
================

This document gives everything that can be seen at the ports and registers of the
disappearing-track finder engine (``dtf_top``) and of its fitter tile (``dtf_tile``):
ports, word formats, the processing rules that decide every output word, the registers,
the TAP, the memory BIST and the behaviour under reset. A testbench and a reference
model can be written from it alone. Arithmetic is on two's-complement integers,
``>>>`` is an arithmetic shift right (rounding towards minus infinity), and
``clamp(x, lo, hi)`` limits ``x`` to the closed range.

The document describes revision 1.2. Revision 1.0 differs from it in the drop flag in bit 6
of ``STATUS``, the ``REVISION`` register and the IDCODE version, and the rows of those say what
1.0 reads. Revisions 1.0 and 1.1 also miss six rules of this document, which the project's
README lists. Firmware tells the revisions apart by ``REVISION``.

Ports of the engine
-------------------

Every input and output is sampled or launched on the rising edge of the clock named
in the table. Streams use valid/ready: a word transfers in a cycle in which both are
high, and a source that raised valid holds its word until it transfers.

============================  =====  =========  ============================================
port                          dir    clock      function
============================  =====  =========  ============================================
``clk``                       in     --         core clock, 800 MHz
``rst_n``                     in     async      core reset, active low
``hit{0..3}_valid``           in     clk        hit word offered on pixel layer 0 to 3
``hit{0..3}_ready``           out    clk        engine takes the offered hit word
``hit{0..3}_data[63:0]``      in     clk        hit word (format below)
``hit{0..3}_last``            in     clk        this word ends the crossing on the layer
``strip_valid``               in     clk        strip-occupancy word offered
``strip_ready``               out    clk        engine takes the strip word
``strip_data[31:0]``          in     clk        32 bits of the strip bitmap
``strip_last``                in     clk        this word ends the crossing's bitmap
``cand_valid``                out    clk        candidate offered
``cand_ready``                in     clk        receiver takes the candidate
``cand_data[127:0]``          out    clk        candidate word (format below)
``hclk``                      in     --         fabric clock, 400 MHz
``hresetn``                   in     async      fabric reset, active low
``ahb_hsel``                  in     hclk       AHB-Lite slave select
``ahb_haddr[11:0]``           in     hclk       byte address
``ahb_htrans[1:0]``           in     hclk       transfer type
``ahb_hwrite``                in     hclk       write when high
``ahb_hsize[2:0]``            in     hclk       transfer size, only 3'b010 (word) is legal
``ahb_hwdata[31:0]``          in     hclk       write data
``ahb_hready``                in     hclk       bus ready
``ahb_hreadyout``             out    hclk       this slave ends its data phase
``ahb_hrdata[31:0]``          out    hclk       read data
``ahb_hresp``                 out    hclk       1 = ERROR
``jtag_tck``                  in     --         TAP clock, 50 MHz
``jtag_trst_n``               in     async      TAP reset, active low
``jtag_tms``                  in     tck        TAP mode select
``jtag_tdi``                  in     tck        TAP data in
``jtag_tdo``                  out    tck fall   TAP data out, launched on the falling edge
``jtag_tdo_en``               out    tck fall   TDO drive enable (Shift-IR and Shift-DR)
``scan_en``                   in     clk        scan shift enable
``scan_in[35:0]``             in     clk        scan chain inputs
``scan_out[35:0]``            out    clk        scan chain outputs
============================  =====  =========  ============================================

Scan chains 0 to 3 are the top level's own. Chains ``4k+4`` to ``4k+7`` run through
tile ``k``. ``test_mode`` is not a port. It is a register in the TAP, set by the
``SCAN_MODE`` instruction.

Ports of the tile
-----------------

All tile inputs and outputs but the scan ports are registered at the tile's pins on
``clk``. ``scan_en`` goes straight to the clock gates' test enables and the scan flops.
``res_data`` is zero while ``res_valid`` is low.

=====================  =====  ===================================================
port                   dir    function
=====================  =====  ===================================================
``clk``                in     core clock
``rst_n``              in     synchronized core reset, registered once at the pin
``seed_valid``         in     a seed beat is present
``seed_data[35:0]``    in     seed beat
``seed_credit``        out    one-cycle pulse, one seed buffer has become free
``res_valid``          out    a result beat is present
``res_data[47:0]``     out    result beat
``cfg_valid``          in     configuration write
``cfg_addr[5:0]``      in     configuration register
``cfg_data[15:0]``     in     configuration data
``tile_id[2:0]``       in     tied at the top to the tile number 0 to 7
``scan_en``            in     scan shift enable
``scan_in[3:0]``       in     scan chain inputs
``scan_out[3:0]``      out    scan chain outputs
=====================  =====  ===================================================

Word formats
------------

Hit word (``hitN_data``, and each hit-table entry):

========  ===========  ==========================================================
bits      field        meaning
========  ===========  ==========================================================
[15:0]    ``phi``      azimuth within the engine's sector, unsigned, 65,536 steps
[33:16]   ``z``        longitudinal position, signed 18 bits
[62:34]   --           carried into the hit table, not used by the engine
[63]      ``marker``   1: the word carries no hit (used to send ``last`` alone)
========  ===========  ==========================================================

Hits of one layer arrive in ascending ``phi``. The engine does not check the order.

Strip word ``w`` of a crossing (``w`` = 0 to 31, counted from the crossing's first
strip word): bit ``j`` is the occupancy of strip layer ``w[4:3]``, bin
``32*w[2:0] + j``. Each strip layer has 256 bins.

Doublet word (doublet list entry): ``[6:0]`` inner hit index, ``[13:7]`` outer hit
index, ``[25:14]`` phi slope (signed 12), ``[37:26]`` z slope (signed 12), ``[63:38]``
zero.

Neighbor word (neighbor list entry): ``[6:0]``, ``[13:7]``, ``[20:14]``, ``[27:21]``
are the hit indices of slots 0 to 3, ``[31:28]`` is the valid mask (bit ``i`` for
slot ``i``). Valid slots are packed from slot 0.

Seed beats on ``seed_data`` (11 beats for each seed, in order):

=======  ==================================================================================
beat     content
=======  ==================================================================================
0        header: ``[35]`` = 1, ``[34]`` crossing parity, ``[33:30]`` inner mask,
         ``[29:26]`` outer mask, ``[25:19]`` layer-1 hit index, ``[18:12]`` layer-2 hit
         index, ``[11:5]`` list position of the middle doublet, ``[4:0]`` zero
1 to 4   inner slots 0 to 3 (layer 0)
5        middle doublet's layer-1 hit
6        middle doublet's layer-2 hit
7 to 10  outer slots 0 to 3 (layer 3)
=======  ==================================================================================

A hit beat has ``[35]`` = 0, ``[34]`` = 1 for a valid slot, ``[33:16]`` = ``z`` and
``[15:0]`` = ``phi`` of the hit. An empty slot is sent as all zeros. Beats of one seed
may have gaps (``seed_valid`` low) between them.

Result beats on ``res_data`` (two for each fit, on consecutive cycles):

======  ======================================================================================
beat    content
======  ======================================================================================
0       ``[47]`` = 1, ``[46]`` parity, ``[45:30]`` ``phi0``, ``[29:16]`` ``kappa``,
        ``[15:4]`` ``z0``, ``[3:0]`` ``tanl[9:6]``
1       ``[47]`` = 0, ``[46:41]`` ``tanl[5:0]``, ``[40:32]`` ``chi2``, ``[31:24]`` bin 3,
        ``[23:16]`` bin 2, ``[15:8]`` bin 1, ``[7:0]`` bin 0
======  ======================================================================================

Candidate word (``cand_data``):

==========  ===============================================================
bits        field
==========  ===============================================================
[127:113]   crossing number (15 bits, wraps)
[112:109]   strip-hit mask, bit ``s`` for strip layer ``s``
[108:93]    isolation sum, unsigned, clamped to 65,535
[92:77]     ``phi0``
[76:63]     ``kappa``
[62:51]     ``z0``
[50:41]     ``tanl``
[40:32]     ``chi2``
[31:0]      predicted strip bins 3, 2, 1, 0 (8 bits each, bin 0 lowest)
==========  ===============================================================

Crossings
---------

A crossing is the sequence of words on each hit layer up to and including the word with
``last``, and the strip words up to and including the word with ``strip_last``. The
k-th crossing of every stream after a core reset belongs together. The crossing number
counts from 0 after a core reset, and the crossing parity is its lowest bit. Even
crossings use hit-table bank ``a``, doublet and neighbor list addresses 0 to 127 and
bitmap buffer 0. Odd crossings use bank ``b``, addresses 128 to 255 and buffer 1.

Hit ``i`` of a layer is the ``i``-th word without ``marker`` (counting from 0). Hits 0
to 127 are stored at address ``i``. Later hits of the crossing are dropped and counted
in ``HIT_DROPn``. Strip words 0 to 31 fill the bitmap; later words are dropped and
counted in ``STRIP_DROP``. Bits of words that a crossing did not send read as zero.

Processing rules
----------------

These rules decide the candidates and the register counts. They do not depend on
stream timing, except where a rule says so.

Phi sweep
~~~~~~~~~

Each layer ``k`` has a lead ``lead_k`` in phi bins: ``lead_0`` = ``L``, ``lead_1`` = 0,
``lead_2`` = ``L``, ``lead_3`` = ``2L``, where ``L`` is ``SWEEP_LEAD``. A hit's key is
``(phi >> 9) - lead_k``. The sweep takes the stored hits of each layer in address order.
In each step, the smallest key among the four layers' next hits is found, and every
layer whose next hit has that key emits that hit. Steps repeat until every layer is
exhausted. At most one hit per layer is emitted in a step.

Doublets
~~~~~~~~

Three builders keep windows of the eight most recently emitted hits of layers 0, 2
and 3. In each step, the emitted hits of layers 0, 2 and 3 first enter their windows,
then the trigger hits are compared:

======  =======  =============  =============  ============  ============
pair    list     trigger        window         inner hit     outer hit
======  =======  =============  =============  ============  ============
01      ID 8     layer 1 hit    layer 0        window hit    trigger hit
12      ID 9     layer 1 hit    layer 2        trigger hit   window hit
23      ID 10    layer 2 hit    layer 3        trigger hit   window hit
======  =======  =============  =============  ============  ============

The window is compared from its oldest entry to its newest. With
``dphi = phi(outer) - phi(inner)`` and ``dz = z(outer) - z(inner)``, a pair matches when
``-PHI_WIN <= dphi <= PHI_WIN`` and ``ZMIN <= dz <= ZMAX`` with the pair's own window
registers. The first four matches of one trigger hit form its group and become doublets
in that order. Further matches are counted in ``GROUP_DROP``. A doublet takes the next
free position of its list. The list holds positions 0 to 127 for each crossing, and
later doublets are dropped and counted in ``LIST_DROP``. Its phi slope is
``clamp(dphi, -2048, 2047)`` and its z slope ``clamp(dz, -2048, 2047)``.

Linking
~~~~~~~

Every layer-1/2 doublet (middle doublet) ``m`` with hits ``h1`` and ``h2`` is linked:

* its inner candidates are the list-01 doublets of the group that ``h1`` triggered,
  and its outer candidates the list-23 doublets of the group that ``h2`` triggered;
* a candidate ``d`` is a neighbor when ``|slope(d) - slope(m)| <= SLOPE_TOL``
  (phi slopes);
* the inner neighbors' layer-0 hit indices, in list order, fill the inner neighbor
  word, and the outer neighbors' layer-3 hit indices the outer neighbor word, both
  written at the middle doublet's list position.

The middle doublet's cellular-automaton state is 1, advances to 2 when it has an inner
neighbor, and to 3 when it also has an outer neighbor. Only state-3 doublets are seeds.

Seeds and fits
~~~~~~~~~~~~~~

Seeds are dispatched in the order of their middle doublets' list positions. Each seed
goes to one tile. The tile fits every quadruplet of the seed, inner slot ``i`` with
outer slot ``o`` for every valid pair, in the order ``i`` then ``o``. The hits are
``phi_k``, ``z_k`` for ``k`` = 0 (inner slot), 1, 2 (middle doublet) and 3 (outer
slot). Every product is of two 18-bit signed operands (``phi`` is zero-extended, 16-bit
registers are sign-extended except ``R_s``, which is zero-extended):

* ``phi0 = clamp((A0*phi_0 + A1*phi_1 + A2*phi_2 + A3*phi_3) >>> 14, 0, 65535)``
* ``kappa = clamp((B0*phi_0 + ... + B3*phi_3) >>> 14, -8192, 8191)``
* ``z0 = clamp((C0*z_0 + ... + C3*z_3) >>> 14, -2048, 2047)``
* ``tanl = clamp((D0*z_0 + ... + D3*z_3) >>> 14, -512, 511)``
* ``kink = clamp((E0*(phi_1-phi_0) + E1*(phi_2-phi_1) + E2*(phi_3-phi_2)) >>> 14, -32768, 32767)``
* ``chi2 = min((kink*kink) >> 6, 511)``
* for ``s`` = 0 to 3: ``p_s = phi0 + ((kappa*R_s) >>> 10)`` and
  ``bin_s = clamp(p_s >>> 8, 0, 255)``

That is 24 multiplications a fit. The parity in the result is the seed header's.

Strip check, isolation and candidates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each result, with the bitmap of its parity:

* strip layer ``s`` is hit when any of bins ``bin_s - 1``, ``bin_s``, ``bin_s + 1``
  that lie in 0 to 255 is set; the four bits form the strip-hit mask;
* ``a = min(|kappa|, 8191)``, ``lz`` is the number of leading zeros of ``a`` as a
  13-bit number (13 when ``a`` is 0), and the momentum weight is ``pt = 1 << min(lz, 7)``;
* the grid cell is ``phic = phi0[15:13]`` and ``etac`` = 0, 1, 2 or 3 for ``tanl`` below
  -128, in -128 to -1, in 0 to 127, and 128 or more;
* a result with ``chi2 <= CHI2_MAX`` adds ``pt`` to its cell of the parity's grid
  (18 bits, saturating);
* a result with ``chi2 <= CHI2_MAX``, ``a <= KAPPA_MAX`` and at most ``STRIP_MAX`` strip
  layers hit enters the parity's candidate buffer; the buffer holds eight, and later
  ones are dropped and counted in ``CAND_DROP``. Which eight are kept follows result
  arrival and is not defined.

When a crossing is complete (its dispatch has ended and every result of it has
arrived), each buffered candidate gets ``iso`` = the sum of the grid cells with
``phic - 1 <= phic' <= phic + 1`` and ``etac - 1 <= etac' <= etac + 1`` (cells inside
the grid only), less its own ``pt``, clamped to 0 to 65,535. It leaves on the candidate
stream when ``iso <= ISO_MAX``. Candidates leave crossing by crossing in crossing order.
The order within a crossing is free. The parity's grid, candidate buffer and bitmap
buffer are then cleared and released.

Timing rules
~~~~~~~~~~~~

* The sweep of a crossing starts once all four layers have delivered ``last`` for it.
* The dispatch of a crossing starts after its sweep has read the whole bank, after its
  bitmap is complete (``strip_last`` received) and after the previous crossing of the
  same parity has released its candidate buffer and grid. It follows the linker: a seed
  is sent only after its neighbor words are written. Seeds go to the tiles in turn,
  starting after the tile used last (tile 0 first after a core reset), among tiles with
  a free seed buffer.
* ``DEADLINE`` is counted in cycles from the crossing's first accepted hit word. It
  stands still only while the dispatch whose turn it is, the crossing's own or the one
  ahead of it, waits for a bitmap or for a candidate buffer, and it runs while the
  crossing waits behind a dispatch that is sending. When it is reached, the dispatch
  ends after the seeds already started, and the quadruplets of seeds not sent are
  counted in ``QUAD_DROP`` once the link pass is done. The bank is released when the
  last started seed has read its hits.
* The hit tables and lists are single-port. A dispatch never shares a hit table with its
  own sweep, since it starts after the sweep. On lists 01 and 23 a builder's write has
  priority over the linker's read, and the linker takes an entry straight from the
  write when it is keeping up. On list 12 the dispatcher's read has priority over the
  builder's write, and on the neighbor lists the linker's write has priority over the
  dispatcher's read. None of this changes a result, only its time.
* ``hitN_ready`` is low while the layer's next bank is busy (from the first word loaded
  into it until the dispatch of that crossing has ended), while BIST runs or has been
  accepted, while ``CTRL.ENABLE`` is 0, and during a core reset. ``strip_ready`` is low
  while the next bitmap buffer is still held, and under the same three conditions.
* Every hit word read by the dispatcher reaches the tile's input register at most five
  cycles after its table read (four in this design).
* The tile starts each fit two cycles after the previous one. Its two seed buffers let
  a seed load while the previous one is fitted.

Memories
--------

=====  ==========================  =====================  ============================
ID     instance                    macro                  content
=====  ==========================  =====================  ============================
0, 1   ``u_hit_table_L0a``, ``b``  ``fakeram7_128x64``    layer-0 hits, banks a and b
2, 3   ``u_hit_table_L1a``, ``b``  ``fakeram7_128x64``    layer-1 hits
4, 5   ``u_hit_table_L2a``, ``b``  ``fakeram7_128x64``    layer-2 hits
6, 7   ``u_hit_table_L3a``, ``b``  ``fakeram7_128x64``    layer-3 hits
8      ``u_doublet_list_01``       ``fakeram_256x64``     layer-0/1 doublets
9      ``u_doublet_list_12``       ``fakeram_256x64``     middle doublets
10     ``u_doublet_list_23``       ``fakeram_256x64``     layer-2/3 doublets
11     ``u_neighbor_list_in``      ``fakeram7_256x32``    inner neighbor words
12     ``u_neighbor_list_out``     ``fakeram7_256x32``    outer neighbor words
=====  ==========================  =====================  ============================

Registers
---------

Registers are 32-bit words on the AHB-Lite port, at byte offsets. Unlisted bits read
zero. Unmapped offsets read zero and ignore writes. A transfer with ``ahb_hsize`` other
than word gets an ERROR response. Counters are 16 bits, saturate, and clear on any
write. A write clears a counter in the core cycle after the one in which the core
performs it, and an event of that cycle is lost with the clear. ``FITS`` is 32 bits and
wraps.

=======  ===============  ======  =============  ===========================================
offset   name             type    reset          content
=======  ===============  ======  =============  ===========================================
0x000    ``ID``           RO      0x44544631     block identifier
0x004    ``CTRL``         RW      0              [0] ``ENABLE``: streams are taken when 1
0x008    ``STATUS``       RO/W1C  --             [0] ENABLE, [1] crossing partly loaded
                                                 (a bank or the strip stream in mid-crossing,
                                                 or a crossing whose hits are complete and
                                                 whose bitmap is not, or the reverse),
                                                 [2] bank a busy, [3] bank b busy,
                                                 [4] BIST running, [5] results or
                                                 candidates of a crossing pending,
                                                 [6] ``DROPPED``, sticky, cleared by a write
                                                 with bit 6 set (Drop flag below).
                                                 1.0 reads 0 in bit 6 and ignores writes
0x00C    ``CROSSINGS``    RO      0              [14:0] crossings fully loaded on all five
                                                 streams since the core reset
0x010    ``PHI_WIN01``    RW      1024           [15:0] phi window of pair 01
0x014    ``PHI_WIN12``    RW      1024           [15:0] pair 12
0x018    ``PHI_WIN23``    RW      1024           [15:0] pair 23
0x01C    ``Z_WIN01``      RW      0x07FF_F800    [15:0] ``ZMIN``, [31:16] ``ZMAX`` (signed)
0x020    ``Z_WIN12``      RW      0x07FF_F800    as above
0x024    ``Z_WIN23``      RW      0x07FF_F800    as above
0x028    ``SWEEP_LEAD``   RW      2              [3:0] lead ``L`` in phi bins
0x02C    ``SLOPE_TOL``    RW      256            [11:0] slope tolerance
0x030    ``CHI2_MAX``     RW      64             [8:0]
0x034    ``KAPPA_MAX``    RW      8191           [12:0]
0x038    ``STRIP_MAX``    RW      0              [2:0] most strip layers hit
0x03C    ``ISO_MAX``      RW      256            [15:0]
0x040    ``DEADLINE``     RW      704            [9:0] dispatch deadline in cycles
0x044    ``TILE_TARGET``  RW      8              [3] all tiles, [2:0] tile number
0x048    ``REVISION``     RO      0x0000_0102    [15:8] major, [7:0] minor revision.
                                                 1.1 reads 0x0000_0101, 1.0 reads zero
                                                 here (unmapped)
0x050    ``HIT_DROP0``    RC      0              hits beyond 128 on layer 0 (0x054 to
                                                 0x05C for layers 1 to 3)
0x060    ``STRIP_DROP``   RC      0              strip words beyond 32
0x064    ``GROUP_DROP``   RC      0              matches beyond four for one trigger hit
0x068    ``LIST_DROP``    RC      0              doublets beyond 128 in a list
0x06C    ``QUAD_DROP``    RC      0              quadruplets cut by the deadline
0x070    ``CAND_DROP``    RC      0              candidates beyond eight in a crossing
0x074    ``FITS``         RC      0              results received from the tiles
0x080    ``BIST_CTRL``    WO      --             [0] 1 starts the BIST, reads zero
0x084    ``BIST_STATUS``  RO      0              layout in Memory BIST
0x100    ``TILE_CFG``     WO      --             0x100 + 4r writes tile register ``r``
                                                 (0 to 62) in the tiles of ``TILE_TARGET``,
                                                 reads zero
=======  ===============  ======  =============  ===========================================

Every access waits (``ahb_hreadyout`` low) while it crosses into the core clock domain
and back. An access that a core reset catches in flight ends with ERROR after its wait
states. The reset catches an access when it reaches the core before the core has seen the
access's request fall after acknowledging it. A reset that comes later leaves the response
OKAY, with the right data for a read, and clears a register that the access wrote as it
clears every other. Write ``PHI_WIN01`` to ``DEADLINE`` (0x010 to 0x040) only while ``STATUS`` bits
1 to 5 read 0. Each stage takes a new value at once, so a crossing in flight can see the
old value in one stage and the new one in another. A write to ``TILE_TARGET`` or
``TILE_CFG`` while tiles are fitting takes effect between fits; which fit sees it first
is not defined.

``STATUS[5]`` is set while fits of a crossing are in the tiles or in the check, from the end
of its dispatch until its candidates have left, and while a candidate is buffered or offered.
It is set no later than the cycle in which the crossing's bank bit falls, so every read of
``STATUS`` from the cycle after a crossing's first word is taken until its last candidate has
left shows bit 5 or a bank bit. With no other crossing pending, bit 5 reads 0 from the third
cycle after the last candidate's transfer, or, for a crossing that sends no candidate,
3 + 12k cycles after ``FITS`` first counts its last result, where k is the number of
candidates it buffered.

Drop flag
~~~~~~~~~

``STATUS[6]`` (``DROPPED``) tells firmware that a drop counter has stepped since the flag was
last cleared, so firmware can poll one register each crossing instead of nine. It is set by
any nonzero step of ``HIT_DROP0`` to ``HIT_DROP3``, ``STRIP_DROP``, ``GROUP_DROP``,
``LIST_DROP``, ``QUAD_DROP`` or ``CAND_DROP``. Every bit of a step amount counts, so a step of
2 sets it as a step of 1 does. The flag is also set when the counter is saturated and when a
clear of that counter in the same cycle makes the counter lose the event, so ``DROPPED`` can
read 1 while all nine counters read 0.

The flag follows its step by exactly two ``clk`` cycles, the same for all nine counters. If a
counter's step is nonzero in cycle ``n``, the counter shows it from cycle ``n + 1`` and
``DROPPED`` reads 1 from cycle ``n + 2``.

An AHB write to ``STATUS`` with bit 6 set clears the flag at the end of the core cycle in which
the core performs the write (the clear's cycle). A write with bit 6 clear changes nothing, and
bits 0 to 5 ignore every write. Reads do not change the flag, and neither do writes to the
counters. Where a clear meets another request, the outcome is this:

=========================================  ================================================
case                                       outcome
=========================================  ================================================
step in the cycle before the clear's       the step reaches the flag in the clear's cycle
cycle                                      and wins, so ``DROPPED`` reads 1 after the clear
step in the clear's cycle or later         ``DROPPED`` reads 1 again two cycles after the
                                           step
step two or more cycles before the         the step has set the flag already, and the clear
clear's cycle                              clears it
clear write and a core reset               the core reset clears the flag, whether or not
                                           the write was performed, and an access still in
                                           flight ends with ERROR
clear write and a fabric reset             the write may or may not take effect, as any
                                           access in flight
=========================================  ================================================

A clear therefore never hides a step that comes after it. For example, firmware that finds
``DROPPED`` set writes ``0x40`` to ``STATUS`` and then reads the nine counters. A step that
comes after the clear also sets the flag again, so the next poll may report a drop that those
reads already counted, but never misses one.

Tile configuration bus
~~~~~~~~~~~~~~~~~~~~~~

The core sends each ``TILE_CFG`` write as two bus cycles to all eight tiles: first
``cfg_addr`` = 63 with ``cfg_data[3:0]`` = ``TILE_TARGET``, then ``cfg_addr`` = ``r``
with the data. A tile is selected by the first when ``cfg_data[3]`` is 1 or
``cfg_data[2:0]`` equals its ``tile_id``, and takes the second only when selected.
Tile registers (16 bits each, reset values for pixel radii of 39, 99, 160 and 228 mm and
strip radii of 405, 562, 762 and 1,000 mm):

========  ==========  ======================================
``r``     register    reset
========  ==========  ======================================
0 to 3    A0 to A3    14193, 7644, 985, -6438
4 to 7    B0 to B3    -1229, -432, 379, 1282
8 to 11   C0 to C3    14193, 7644, 985, -6438
12 to 15  D0 to D3    -4914, -1727, 1514, 5127
16 to 18  E0 to E2    -17476, 0, 15420
19 to 22  R0 to R3    25920, 35968, 48768, 64000 (unsigned)
========  ==========  ======================================

Writes to other registers are ignored. After a reset no tile is selected.

Two register writes at a tile's own pins give every fit one register set (that of before
both, between them or after both) when their ``cfg_valid`` cycles are at least five
apart. A fit reads A, B and E in its first cycle, C and D in its second and R0 to R3 in
its sixth, and a write in cycle ``n`` changes its register from cycle ``n + 2``, so writes
one to four cycles apart can give a fit a register of A to E from before the first and
one of R0 to R3 from after the second. Every grade builds the tile with
``FIT_MULTIPLIERS`` = 12. At 8 the tile reads E in its third cycle, and the spacing is
the same. The core's writes reach
the tiles far more than five cycles apart, since each is an AHB access of its own.

TAP
---

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Capture-IR loads
``0001``. There is no boundary register.

===========  =================  =====  =================================================
code         instruction        DR     action
===========  =================  =====  =================================================
0000         EXTEST             1      selects BYPASS
0001         IDCODE             32     reads 0x20471001 (selected in Test-Logic-Reset).
                                       1.0 reads 0x10471001
0010         SAMPLE/PRELOAD     1      selects BYPASS
1000         SCAN_MODE          1      Update-DR writes ``test_mode``; Capture-DR reads it
1001         BIST_CTRL          1      Update-DR with 1 requests a BIST start;
                                       Capture-DR reads 1 while a request is pending
1010         BIST_STATUS        32     Capture-DR reads the BIST status word
1111         BYPASS             1      --
others       BYPASS             1      --
===========  =================  =====  =================================================

The IDCODE manufacturer field is zero, and the version field ([31:28]) is 2 in revision 1.1
and 1 in 1.0. The BIST_STATUS capture, which shares the 32-bit data register, is the same in
both revisions. Test-Logic-Reset, whether reached by TMS or by
``jtag_trst_n``, clears ``test_mode`` and withdraws a pending BIST request. The
BIST_STATUS register captures a copy of the status word that the core refreshes
continuously, so it can be up to ten ``tck`` cycles old.

Memory BIST
-----------

The BIST runs March C- on every memory, ``{any(w0); up(r0,w1); up(r1,w0); down(r0,w1);
down(r1,w0); any(r0)}``, with all-zero and all-one words, at the core clock. The eight
hit tables run together, then the three doublet lists, then the two neighbor lists,
6,400 read or write cycles in all. A start is accepted only when no crossing is loaded,
partly loaded or in flight, no candidate is pending and BIST is not running; otherwise
the ``refused`` bit is set and nothing else changes. Starts from the register and from
the TAP in the same cycle give one run. A start is judged in the cycle it reaches the
controller. When several memories first fail in the same cycle, the lowest ID is
reported. Stream ``ready`` outputs stay low from the
accepted start until the run ends.

BIST status word (``BIST_STATUS`` and the TAP's BIST_STATUS register):

=========  ==========================================================
bits       field
=========  ==========================================================
[0]        done, set when a run ends, cleared by the next start
[1]        pass, set with done when no memory failed
[2]        running
[3]        refused, the last start request was refused
[16:4]     fail mask, bit ``4 + ID`` for each failing memory
[20:17]    ID of the first failing memory
[28:21]    address of the first failure
[31:29]    march element of the first failure (0 to 5)
=========  ==========================================================

Resets
------

======================  ===========================================================================
reset                   effect
======================  ===========================================================================
``rst_n`` alone         The core and tiles reset for at least eight ``clk`` cycles. Every crossing
                        in flight, fit, result and candidate is lost, every stream ``ready`` and
                        ``cand_valid`` is low, counters and registers return to their reset
                        values, ``DROPPED`` included, and the crossing number restarts at 0. A
                        drop step from before the reset does not reach the flag after it. The
                        sources must restart all five streams at the first word of one
                        crossing. AHB accesses to any register during the reset end with
                        ERROR. A pending TAP BIST request
                        is withdrawn. After the reset the core acts on a register or TAP
                        request only once it has seen that request low.
``hresetn`` alone       The AHB front end returns to idle with ``ahb_hreadyout`` high. The core
                        keeps its registers, ``DROPPED`` included, and keeps processing. An
                        access in flight may or may not take effect.
``jtag_trst_n`` alone   The TAP goes to Test-Logic-Reset with IDCODE selected, ``test_mode`` is
                        cleared, and a pending BIST request is withdrawn. ``DROPPED`` is
                        unchanged.
======================  ===========================================================================

A ``rst_n`` pulse of one ``clk`` cycle is enough to give the full core reset. No port
takes a transfer while the logic behind it is in reset.
