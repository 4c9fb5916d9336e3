Engine specification
====================

The disappearing-track finder engine (``dtf_top``) looks in each bunch crossing for
pixel-only tracklets that end before the strip tracker. The accelerator carries 108
engines, 18 for each of six sector groups, and its input spreads the 40 MHz crossings
over 18 time slots. At 800 MHz an engine therefore gets one crossing every
800 / 40 x 18 = 360 cycles, and everything below is sized to finish a crossing in that
slot.

Four pixel layers stream hits in on the south edge. We pair hits on adjacent layers into
doublets, link doublets that share a hit into quadruplets with a cellular automaton, fit
each quadruplet in one of eight fitter tiles (``dtf_tile``), and check the fitted track
against a strip-occupancy bitmap at four strip layers. An isolated track with few enough
strip hits leaves as a 128-bit candidate on the north edge. Configuration comes over
AHB-Lite on a 400 MHz fabric clock. Production test is full scan, a March C- BIST on all
13 SRAMs and an IEEE 1149.1 TAP.

Everything seen at the ports and registers, with the word formats and the processing
rules that decide the outputs, is in Engine interface. This document says how the engine
is built and why its sizes are what they are.

Levels
------

=============  ============  ======  ================  ============
level          module        copies  cells (estimate)  memories
=============  ============  ======  ================  ============
top            ``dtf_top``   1       17,000            all 13 SRAMs
fitter tile    ``dtf_tile``  8       24,000 each       none
=============  ============  ======  ================  ============

The tile is hardened once and placed eight times. That makes 17,000 + 24,000 = 41,000
unique cells and 17,000 + 8 x 24,000 = 209,000 placed ones. Synthesis gives 14,666 cells
a tile and 69,205 at the top, and the routed layouts hold 16,154 a tile and 98,093 at the
top, or 227,325 in all (top-signoff-2). The parameter that moves size most
is ``FIT_MULTIPLIERS`` (M), the number of 18x18 signed multipliers in a tile. The
architecture allows 8 to 16 and we build 12 (see Throughput). If the tile at M = 12
comes in under its estimate, the planned size is corrected and nothing is added. If it
comes in far above, M drops to 8.

Pipeline
--------

A crossing passes through the stages below. Stages of consecutive crossings overlap, and
the memory each stage owns is split by crossing parity. Even crossings use bank ``a`` of
the hit tables, list addresses 0 to 127 and bitmap buffer 0, and odd crossings use bank
``b``, addresses 128 to 255 and buffer 1.

===============  ======================================  ==================================  ==============================
stage            unit                                    reads                               writes
===============  ======================================  ==================================  ==============================
load             ``hit_loader`` x4, ``strip_loader``     hit and strip streams               hit-table bank, bitmap buffer
sweep and build  ``phi_sweep``, ``doublet_builder`` x3   hit-table bank                      doublet lists 01, 12 and 23
link             ``ca_linker``                           lists 01 and 23, builder output     neighbor lists
dispatch         ``seed_dispatch``                       neighbor lists, list 12, hit table  seed buses of the eight tiles
fit              ``dtf_tile`` x8                         seed bus                            result bus
check            ``strip_check``, ``isolation``,         result buses, bitmap buffer         candidate stream
                 ``cand_out``
===============  ======================================  ==================================  ==============================

Load
   Each layer's loader writes hit ``i`` of the crossing at address ``i`` of its bank, one
   word a cycle, and a full layer of 128 hits takes 128 cycles. A word with the marker bit
   carries no hit, which lets an empty layer still end its crossing with ``last``. Hits
   past the 128th are counted and dropped. The strip loader fills the 1,024-bit bitmap
   buffer of the crossing's parity from 32 words. It stores the bitmap dilated by one
   bin, so that bit ``b`` of a strip layer is set when raw bin ``b - 1``, ``b`` or
   ``b + 1`` is. Each word's bit 0 takes bit 31 of the previous word of its strip layer
   when that word is written, and its bit 31 takes bit 0 of the next word when that one
   is written. A bitmap that ends early therefore still carries its last word's bit 31
   into bit 0 of the next word, while the words it did not send stay clear from the
   buffer's release.

Sweep and build
   Once all four layers have delivered ``last``, the sweep reads the four tables of the
   bank in phi order, at most one hit a layer a cycle. Each of the three builders keeps
   the last eight hits of its window layer in registers and compares each trigger hit
   against them. Matches inside the programmed phi and z windows become doublets (inner
   and outer hit index, phi slope and z slope) in the list of that layer pair.

   A step gives each builder up to four doublets, and the list takes one a cycle, so each
   builder writes through a queue. The queues of lists 01 and 12 hold eight doublets and
   that of list 23 holds ten. A builder holds the sweep while its queue could not take
   four more. When its write is certain to be granted in the same cycle, the entry that
   leaves then counts as free. That holds on lists 01 and 23 whenever the linker's
   queue has room, and on list 12 while the middle queue has room and no seed fetch is
   pending. Four layer-2 hits that each pair with four layer-3 hits give list 23 a burst
   of 16 doublets in four steps, which holds the sweep for three cycles. Three layer-1 hits
   that each pair with four layer-0 hits give list 01 twelve in three steps and hold it for
   two. The linker takes the first middle doublet of such a group only once the list-23
   entries written before it have passed its follower, one a cycle, and meanwhile the
   middle queue can fill, so list 12's builder holds the sweep as well (Bank budget).

Link
   The linker runs in the same pass, about 20 hits behind the builders. It takes each
   middle (layer-1/2) doublet from the builder's output through a short queue and does
   not read list 12. It follows lists 01 and 23 once each, in order, into register
   windows. For every middle doublet it finds the inner and outer doublets that share its
   hits and agree in phi slope within ``SLOPE_TOL``. The state update (a 12-bit slope
   compare and a 3-bit state advance) completes in one cycle. Up to four inner and four
   outer hit indices go into the two neighbor lists at the middle doublet's position.

   Each list is followed through an eight-entry queue that offers the group of one
   trigger hit at a time. The builders of lists 01 and 23 write only while that queue
   has room, so the linker takes every entry from the write and never falls behind.
   The doublets it cannot take yet wait in the builder's queue, which then holds the
   sweep. The list reads remain for a queue that has fallen behind, but they are not
   used in normal operation. Inner groups that no pending middle doublet can need are
   dropped, and outer groups fill the eight outer slots. A middle doublet whose list-12
   write waits behind the dispatcher's read counts as pending, since its inner group may
   already be in that queue, and this holds however long the wait lasts. The pass ends
   once the sweep is exhausted, the builders and the linker are idle, every entry
   written to lists 01 and 23 has been taken and no list read is outstanding. The next
   pass can therefore start in the following cycle.

Dispatch
   A seed is one state-3 middle doublet with its inner hits on layer 0 and outer hits on
   layer 3. It carries up to 16 quadruplets. It leaves on a tile's 36-bit seed bus
   as 11 beats, a header and then one hit a beat. The dispatcher reads each hit in the
   cycle that its beat is due. The eight tiles start their seeds four cycles apart. With
   4x4 seeds the layer-0 and layer-3 tables then each serve one tile a cycle. A tile
   has two seed buffers and returns a credit pulse when one frees. The dispatcher keeps
   two credits for each tile.

Fit
   Each tile fits every quadruplet of its seed and extrapolates it to the four strip
   layers (Fitter tile below). A result returns as two 48-bit beats on consecutive cycles,
   tagged with the parity from the seed header.

Check
   The check takes the bitmap of the result's parity and marks each strip layer whose
   predicted bin or either neighbor is set. Isolation adds each good result's momentum
   weight into the parity's 8 x 4 phi-eta grid. Candidates wait in the parity's
   eight-entry buffer until the crossing's last result, then take their grid sum and
   leave in crossing order. The result path never stalls. Excess candidates are counted
   and dropped, and an offered candidate is held until ``cand_ready`` takes it.

   The candidate unit also makes the pending flag of ``STATUS[5]``. It counts the fits
   that the dispatch has issued and the check has not yet returned, and it marks a
   crossing from the end of its dispatch until its release. The flag is the registered
   OR of those counts and marks, of the buffered candidates and of the offered one. The
   end of the dispatch enters that register directly, so the flag is set in the cycle in
   which the bank's busy bit falls, and ``STATUS`` never reads idle between them.

Dispatch start and port priorities
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The dispatch of a crossing starts only when its bitmap is complete (``strip_last`` taken)
and when the previous crossing of the same parity has released its candidate buffer and
grid. While it waits for either, the crossing's ``DEADLINE`` count stands still, and so
does that of the crossing behind it. A seed is sent only after the linker has written
its neighbor words.

The SRAMs are single-port, and where two units want one in the same cycle the order is
fixed:

* On a hit table, the sweep goes before the dispatcher.
* On lists 01 and 23, a builder's write goes before the linker's read. The write is
  made only while the linker's queue has room.
* On list 12, the dispatcher's seed fetch goes before the builder's write.
* On the neighbor lists, the linker's write goes before the dispatcher's read.

The loser waits a cycle. None of this changes a result, only when it appears.

Memories
--------

=====  ===========================  =====================  ============  =====  ========================================
ID     instance                     macro                  size (um)     mW     accesses for one crossing
=====  ===========================  =====================  ============  =====  ========================================
0, 1   ``u_hit_table_L0a``, ``b``   ``fakeram7_128x64``    16.72 x 21.6  1.5    load 128 w, sweep 128 r, dispatch 360 r
2, 3   ``u_hit_table_L1a``, ``b``   ``fakeram7_128x64``    16.72 x 21.6  1.5    load 128 w, sweep 128 r, dispatch 90 r
4, 5   ``u_hit_table_L2a``, ``b``   ``fakeram7_128x64``    16.72 x 21.6  1.5    load 128 w, sweep 128 r, dispatch 90 r
6, 7   ``u_hit_table_L3a``, ``b``   ``fakeram7_128x64``    16.72 x 21.6  1.5    load 128 w, sweep 128 r, dispatch 360 r
8      ``u_doublet_list_01``        ``fakeram_256x64``     16.72 x 42.0  2.0    builder 128 w, linker 0 to 128 r
9      ``u_doublet_list_12``        ``fakeram_256x64``     16.72 x 42.0  2.0    builder 128 w, dispatcher 128 r
10     ``u_doublet_list_23``        ``fakeram_256x64``     16.72 x 42.0  2.0    builder 128 w, linker 0 to 128 r
11     ``u_neighbor_list_in``       ``fakeram7_256x32``    8.36 x 42.0   1.2    linker 128 w, dispatcher 128 r
12     ``u_neighbor_list_out``      ``fakeram7_256x32``    8.36 x 42.0   1.2    linker 128 w, dispatcher 128 r
=====  ===========================  =====================  ============  =====  ========================================

The dispatch figures are for 90 seeds of 4x4. A hit-table bank serves one crossing every
720 cycles and sees at most 128 + 128 + 360 = 616 accesses in that time. A list SRAM
serves both parities, one crossing every 360 cycles, and sees at most 256 accesses in
360 cycles. The dispatcher reads list 12 once for each middle doublet, because it needs
the two middle hit indices for the seed header. The linker reads lists 01 and 23 only for
entries that it did not take from the builder's write, which in normal operation is none.

Each SRAM sits in a wrapper (``sram_*``) with the BIST multiplexer and the chip-enable
gating for scan shift. The kit's fakeram views are typical-only (0.7 V, 25 C), and any
timing, power or IR figure that rests on them is an estimate. The kit's behavioural
models do not serve either. Those of ``fakeram7_128x64`` and ``fakeram7_256x32`` are
empty, and that of ``fakeram_256x64`` ORs a write into the old word and drives X while
``ce_in`` is low, so no march test can pass on it. We write our own models of all three
macros, which overwrite on a write, hold their output while disabled and carry a
fault-injection control for the BIST simulation.

Bank budget
~~~~~~~~~~~

A bank is loaded every 720 cycles, so a crossing must leave its bank within 720 cycles of its
first hit word. Take a full crossing to be 128 hits a layer, with one hit of every layer at each
of the sweep's 128 steps, and 90 seeds of 4x4. Counted from its first hit word, and with H the
cycles in which the builders hold its sweep:

===============  ====================  ====================================================
step             cycles                reason
===============  ====================  ====================================================
load             0 to 128              one word a cycle on each layer
sweep and build  128 to 261 + H        five cycles of table reads ahead of the first step,
                                       then 128 steps in 128 + H cycles
link             about 20 behind the   taking lists 01 and 23 from the builders' writes,
                 sweep                 and ending 3 to 25 cycles after it
dispatch         261 + H to 636 + H    from the cycle after the last step. The first seed
                                       starts about 6 cycles later, the others follow every
                                       four cycles, and the last starts 356 cycles after
                                       the first
bank free        about 636 + H         12 cycles after the last seed starts
===============  ====================  ====================================================

H depends on how closely the crossing's doublets follow one another. A list takes one doublet a
cycle while a step can bring four, so a burst that a builder's queue cannot hold stops the sweep
until the list has caught up, and a linker waiting for a group's list-23 entries can stop list
12's builder too (Sweep and build). We know no bound on H that holds for every full crossing. The
bench run ``bank_budget`` plays four, each with ``DEADLINE`` one cycle past its first and its
last seed and at its reset value with the idle cycles below:

==================  =========================================  ===  =====  =====  =====  ========
case                groups of its seeds                        H    first  last   bank   idle
                                                                    seed   seed   free   cycles
==================  =========================================  ===  =====  =====  =====  ========
``budget``          ten of three layer-1 and three layer-2     18   286    642    654    61
                    hits, about 13 steps apart
``budget_groups``   eight of three layer-1 and four layer-2    39   306    662    674    41
                    hits, 16 steps apart
``budget_squares``  five of four hits a layer (16 seeds each)  48   315    671    683    32
                    and one of ten seeds, 16 steps apart
``budget_crowded``  those of ``budget_groups``, 9 steps apart  88   355    711    723    none, 2
                                                                                          seeds cut
==================  =========================================  ===  =====  =====  =====  ========

The idle cycles are the most that can be spread over each hit layer's words while the reset
``DEADLINE`` still keeps every seed. The bank is free at the cycle given when ``DEADLINE`` lets
every seed out.

``DEADLINE`` resets to 704, which leaves 16 cycles before the next load for the 11 beats of a
seed started just before it. It keeps every seed of a full crossing while the last starts by cycle
703, that is while H and the idle cycles on the hit streams add up to no more than about 80.
Past that it cuts the last seeds, counted in ``QUAD_DROP``, and the bank is still free by cycle
715 if the sweep has ended by then. The builders hold the sweep of ``budget_crowded`` for 88
cycles, so the reset ``DEADLINE`` cuts 2 of its 90 seeds (32 quadruplets) with no idle cycle at
all. The dispatch starts before the link pass ends, but it takes one seed every four cycles and
cannot catch up with the linker. It waits for the sweep because a seed sender reads each hit from
the table in the cycle of its beat.

While a dispatch waits for its bitmap or its candidate buffer the deadline stands still, and the
bank can be held past 720 cycles. The loader then holds ``hitN_ready`` low for the next crossing,
which is the intended back-pressure. The crossing on the other bank keeps counting while the held
dispatch then sends, so its own deadline can cut it, and the cut is counted in ``QUAD_DROP``.

Fitter tile
-----------

The tile registers its inputs and outputs at its pins, ``rst_n`` included. It holds two
seed buffers of 11 beats, and one seed loads while the other is fitted. It fits inner slot
``i`` with outer slot ``o`` for every valid pair, ``i`` before ``o``, and starts a fit
every two cycles. A fit and its four extrapolations take 24 multiplications, and at
M = 12 the schedule below keeps all 12 multipliers busy.

======  ===========================================  ===========================  ======
cycle   products of fit n                            products of an earlier fit   in use
======  ===========================================  ===========================  ======
first   ``A0..A3 * phi``, ``B0..B3 * phi``,          ``kink * kink``              11 + 1
        ``E0..E2 * dphi``
second  ``C0..C3 * z``, ``D0..D3 * z``               ``kappa * R0..R3``           8 + 4
======  ===========================================  ===========================  ======

The 19 first-level products of a fit depend only on its hits and the tile's registers,
and they take 19 of the 24 slots of its own two cycles. The five second-level products
need ``kink`` and ``kappa`` summed, shifted and clamped first and take the remaining
slots of a later fit. A fit always enters in the first cycle of the pair, which puts each
of its values at a fixed offset from its start. With M = 8 the same 24 products
are spread over three cycles of eight. After the last product of a fit, the result is
formed and sent as two beats. A seed buffer frees, and a credit pulse leaves, once the
last fit of its seed has taken its hits.

Configuration reaches the tiles over one bus for each side of the centre. A
``TILE_CFG`` write becomes two bus cycles, a target cycle and a data cycle, and a tile
takes the data only when the target names its ``tile_id`` or all tiles. The tile ID is
tied at the top.

Throughput
----------

Three limits set the fit rate, and all three give four fits a cycle at M = 12:

* The tiles give 8 x 1/2 = 4 fits a cycle, one fit every 24/M = 2 cycles each.
* The eight result ports carry one two-beat result every two cycles each.
* The dispatcher reads one layer-0 and one layer-3 hit a cycle, and a 4x4 seed needs four
  of each for 16 fits, so it supplies 16 / 4 = 4 fits a cycle.

Over a 360-cycle dispatch that is 4 x 360 = 1,440 fits, which is 90 seeds of 4x4
(90 x 16 = 1,440). Each tile gets a seed every 32 cycles and fits its 16 quadruplets in
those 32 cycles. A seed of ``i`` inner and ``o`` outer hits gives at most min(i, o)
fits a cycle, and crossings of smaller seeds fit fewer.

A crossing's 90 seeds of 4x4 start on the four-cycle grid, 356 cycles from the first to the
last, so crossings 360 cycles apart keep the tiles busy as long as each crossing's first seed is
ready when the one before has sent its last. Two full crossings of equal H just meet that.
Crossing N sends its seeds from about 267 + H to 623 + H of its own slot, and crossing N+1, on
the other bank, from 627 + H to 983 + H of the same count. A crossing whose sweep is held longer
than that of the one before leaves the tiles idle for the difference, and one held for less waits
for the one before, with its deadline running.

With M = 16 the tiles could fit every 1.5 cycles, but the dispatcher and the result
ports still stop at four fits a cycle. The extra multipliers would add cells and power
and no fits. With M = 8 a tile fits every three cycles, and a crossing gets
8 x 360 / 3 = 960 fits.

The sustained workload run measures this as ``fits_per_crossing``, which must reach
1,440 with no hit-stream back-pressure in steady state. The workload run reaches
1,440 with no back-pressure (top-signoff-2).

Read-to-tile latency
~~~~~~~~~~~~~~~~~~~~

A hit word read by the dispatcher must reach the tile's input register within five
cycles of its table read. We use four:

=====  ===========================================================
cycle  where the hit is
=====  ===========================================================
1      SRAM read (address registered, data out of the macro)
2      hit register in the centre
3      seed register at the centre's edge, launched into the channel
4      flight in the channel, captured by the tile's input register
=====  ===========================================================

The longest flight is to T0 and T7, whose far edges lie 224.6 um from the centre's edge
(see Floorplan), so about 260 um from the seed registers. That is one
buffered cycle on M4 and M6. An assertion in the RTL holds the five-cycle bound, and the
flat timing run holds the path at the slow corner. The assertion passes in every bench
run, and flat timing meets every path into the tiles (checks-1).

Floorplan
---------

::

   west                                 north: cand_*                                    east
   +-------------------------------------+------------+-------------------------------------+ 120.7
   | N channel: res_*, credits, scan_out |            | N channel: res_*, credits, scan_out |
   +-------------------------------------+            +-------------------------------------+ 108.8
   |   [ T0 ]  [ T1 ]  [ T2 ]  [ T3 ]    |   centre   |    [ T4 ]  [ T5 ]  [ T6 ]  [ T7 ]   |
   +-------------------------------------+            +-------------------------------------+ 11.9
   | S channel: seed_*, cfg_*, scan_in   |            | S channel: seed_*, cfg_*, scan_in   |
   +-------------------------------------+------------+-------------------------------------+ 0
   0                                   230.7        494.2                                 724.9
   AHB, TAP, scan on the west edge       south: hit*, strip*, clk, rst_n          (um)

====  ===================  ====  ===================
tile  x (um)               tile  x (um)
====  ===================  ====  ===================
T0    6.048 to 56.160      T4    500.256 to 550.368
T1    62.208 to 112.320    T5    556.416 to 606.528
T2    118.368 to 168.480   T6    612.576 to 662.688
T3    174.528 to 224.640   T7    668.736 to 718.848
====  ===================  ====  ===================

The tiles span y = 11.88 to 108.81 um, between the two channels. The outline below was
derived from the synthesized cell counts and has been fixed since RTL freeze, so a later
netlist change moves no pin, tile or strap. The floorplan scripts take it as given and print
the cells' share of the area at each run. The outline's goals are 4,860 um2 for a tile and
87,500 um2 for the top.

Tile
   The tile synthesizes to 14,666 cells, which are 2,629 um2 once every flop is a scan flop.
   Its height is 359 rows of 0.27 um, 96.93 um, chosen so that the strip comes out at 6:1.
   The core lies 1.08 um inside the die, so it is 94.77 um high, and 58% utilization asks
   2,629 / 0.58 / 94.77 = 47.83 um of core width. With the margins that is 49.99 um, which
   rounds up to 50.112 um in the 0.432 um steps where the sites meet the M3 and M5 tracks.
   The tile is 50.112 by 96.93 um, 4,857 um2. Seed, config, clock, reset, scan-enable, tile
   ID and scan-in pins are on its south edge, and result, credit and scan-out pins on its
   north edge.

Die
   The height is the tile and two channels of at most 12 um, rounded down to whole rows:
   (96.93 + 24 - 2 x 1.08) / 0.27 gives 439 core rows, a core of 118.53 um and a die of
   120.69 um, so each channel is 11.88 um. The tiles stand in one row in orientation R0,
   four on each side of the centre, at a pitch of 56.16 um (a tile and a 6 um gap, rounded
   up to 0.432 um steps) with 6.048 um gaps at the die edge and at the centre. One side is
   therefore 6.048 + 3 x 56.16 + 50.112 + 6.048 = 230.688 um. Two sides and the 263.52 um
   centre give 724.896 um, and the die is 724.896 by 120.69 um (87,488 um2, 6.01:1).

Centre
   The centre (263.52 by 118.53 um) holds all 13 SRAMs and all top-level cells but the
   channel buffers. The top synthesizes to 69,205 logic cells, 11,747 um2 with scan flops.
   At the 53% start that is 22,164 um2, and the SRAM block with its pin channels and halos
   takes 9,049 um2, so the centre needs (22,164 + 9,049) / 118.53 = 263.3 um of width, or
   263.52 um in 0.432 um steps. The plan's first cut (17,000 top cells at 53% and a 132 um
   centre) rested on the estimate, which synthesis exceeded four times over.

The hit tables lie in two rows of four along the south side of the centre, next to the
hit ports, and the doublet and neighbor lists form one row north of them. Each row is
about 67 um wide (4 x 16.72 um, or 3 x 16.72 + 2 x 8.36 um), and the three rows are
21.6 + 21.6 + 42.0 = 85.2 um high. The macros' pins are all on their west edge on M4, so
they keep orientation R0 or MY, and the hit tables pair as MY and R0 with their pins
facing a shared channel. The check, isolation and candidate logic lies along the north
edge of the centre, under the candidate ports. The rest of the centre holds the
dispatcher, the configuration registers, the AHB front end, the TAP and the BIST
controller.

Channels
~~~~~~~~

The channels hold only buffers. Their busiest point is next to the centre on the west
side. There the south channel carries about 265 nets (four seed buses of 37 nets, the
shared config bus of 23, the clock trunk, reset and scan enable, scan-in nets, and part
of the west-edge AHB and TAP nets). The north channel carries about 250 (four result
buses of 49 nets and their credits, scan-out nets and the rest of the west-edge nets).

A 12 um channel has 12 / 0.048 = 250 tracks on M4 and 12 / 0.064 = 187 on M6, 437 in
all. The south channel uses 265 / 437 = 61% of them and the north 250 / 437 = 57%. We
aim to keep M4 and M6 below 65%.

The power grid's M6 straps also run along the channels. A VDD and VSS pair at the
platform's strap width (two 0.288 um straps, 0.096 um apart) takes about 12 M6 tracks,
and at a 5.4 um pitch a channel holds two pairs. That leaves 413 tracks and puts the
south channel at 265 / 413 = 64%, just inside the aim. The floorplan script rounds the
die height down to whole rows, which leaves channels of about 11.9 um and the south
channel at 65%. The south channel therefore has no margin left against the aim.

M2 has 12 / 0.036 = 333 tracks at its pitch, but the kit's track pattern gives seven in
each 0.27 um row and the rail covers one, so about 266 are usable. We count M2 as spare
and leave it out of the aim. The congestion report of the top's global route gives the
real figures: the busiest mouth used 44% of its M4 and M6 tracks at placement
(top-place-5).

Pins
~~~~

=====================  ==========================================  =====
edge                   ports                                       pins
=====================  ==========================================  =====
south, centre          ``hit{0..3}_*``, ``strip_*``, ``clk``,      305
                       ``rst_n``
north, centre          ``cand_*``                                  130
west                   AHB-Lite (88), TAP (6), scan (73)           167
east                   none                                        0
=====================  ==========================================  =====

The core clock enters at the south centre. A balanced trunk in the south channels feeds
the eight tile clock pins and the centre's own tree with equal arrival.

Clocking
--------

=========  ============  =====================  =========================================
clock      port          period                 domain
=========  ============  =====================  =========================================
``clk``    ``clk``       1.25 ns (10 ns shift)  core: pipeline, tiles, registers, BIST
``hclk``   ``hclk``      2.5 ns (10 ns shift)   fabric: AHB-Lite front end only
``tck``    ``jtag_tck``  20 ns                  TAP
=========  ============  =====================  =========================================

The three clocks are asynchronous to each other in all modes but shift, where ``clk``
and ``hclk`` are driven in phase at 100 MHz. Setup uncertainty is 35 ps and hold
uncertainty 10 ps on all three. The TAP launches ``jtag_tdo`` on the falling edge of
``tck``.

Crossings
~~~~~~~~~

=====================================  ==========  ===========  =================================
signal                                 from        to           scheme
=====================================  ==========  ===========  =================================
register request, address, write data  ``hclk``    ``clk``      four-phase request through two
                                                                flops, payload held while it is
                                                                high
acknowledge and core reset flag        ``clk``     ``hclk``     one two-bit code through two
                                                                flops
read data                              ``clk``     ``hclk``     held from before the acknowledge
                                                                until the next request, through a
                                                                core reset
BIST start request from the TAP        ``tck``     ``clk``      request through two flops,
                                                                acknowledge back through two
BIST status to the TAP                 ``clk``     ``tck``      a second handshake that repeats
                                                                without end and refreshes the
                                                                TAP's copy, which Capture-DR
                                                                loads. The core reset leaves it
                                                                running
core reset flag                        ``clk``     ``tck``      two flops that the core reset
                                                                does not clear
``test_mode``                          ``tck``     all          static in all modes
=====================================  ==========  ===========  =================================

The core reset flag needs care. A core reset lasts eight ``clk`` cycles (10 ns), which is
half a ``tck`` period, and a synchronizer in the ``tck`` domain could miss it entirely. We
therefore set the flag with the core reset and hold it until the core, out of reset, has
seen the TAP request low. The two flops that bring the flag into ``tck`` are cleared only
by the TAP reset. While the TAP sees the flag, it withdraws its request. The fabric side
uses the same flag, held until the core has seen the AHB request low.

On the fabric side the flag and the acknowledge decide each response together, so they
cross as one code:

====  ==========================================  ===================================
code  core state                                  front end, with its request up
====  ==========================================  ===================================
00    idle                                        waits
01    acknowledged, read data valid               takes the read data, drops the
                                                  request and waits for 00
11    core reset with the acknowledge still up    ERROR
10    in reset, or after it until the request     ERROR
      has been seen low
====  ==========================================  ===================================

After 01 the front end ends the access OKAY when the code returns to 00, which the core
gives only once it has seen the request fall with no reset in between. A core reset that
arrives while the acknowledge is up keeps the acknowledge for two more cycles, so the code
goes from 01 through 11 to 10 and is never read as 00 on the way. The crossing constraints
bound the skew between the two bits by one core period, below that spacing, and an assertion
in the register block checks the hold in every simulation that resets the core under an
acknowledge. The core reset does not clear the read data, and the core writes it only for a
request that it has taken, so the data never changes while the front end may take it.

For example, a read of ``REVISION`` whose acknowledge is up when the core reset arrives
ends with ERROR after its wait states, and a write caught the same way ends with ERROR
although the core performed it, because the reset has since cleared the register. A reset
that reaches the core after it has seen the request fall finds the exchange closed. The
access then ends OKAY with its data, and the reset clears a register that it wrote as it
clears every other. The closing half of the handshake adds two synchronizer delays to each
access, about four ``hclk`` cycles.

The BIST status hand-over is left out of the core reset. Clearing its acknowledge under a
raised request would put extra transitions into the loop, and the TAP could then copy the
word as the reset cleared it. The TAP acts on its synchronized acknowledge only once its
request has held its level for the two ``tck`` edges that the synchronizer takes, so a
stray transition (from a scan shift, for example) cannot make it take a copy on an
acknowledge older than its request.

Resets
~~~~~~

``rst_n`` (core), ``hresetn`` (fabric) and ``jtag_trst_n`` (TAP) are asserted
asynchronously. Core and fabric logic use synchronous resets behind a two-flop reset
synchronizer, which lets all flops outside the TAP be scan flops. The synchronized core
reset is stretched to at least eight cycles, and the tile registers it once at its pin.
Credits, seeds and results in flight are then all lost inside the reset.

Engine interface (Resets) gives what each reset does alone. Two rules bind the sources
around it:

* After a core reset the sources must restart all five streams (four hit layers and
  the strip stream) at the first word of one crossing, because the engine counts
  crossings from 0 again and pairs the k-th crossing of every stream.
* After a core reset the core acts on an AHB or TAP request only once it has seen that
  request low. A request left over from before the reset does not fire.

No port takes a transfer while the logic behind it is in reset.

Modes
~~~~~

=========  ====================================================  ================================
mode       case analysis                                         covers
=========  ====================================================  ================================
``func``   ``scan_en`` = 0, ``test_mode`` = 0,                   normal operation
           SRAM multiplexers functional
``bist``   ``scan_en`` = 0, ``test_mode`` = 0,                   at-speed march on all 13 SRAMs
           SRAM multiplexers on BIST
``jtag``   ``scan_en`` = 0, TAP outputs not set                  TAP access, BIST through the TAP
``shift``  ``scan_en`` = 1, ``test_mode`` = 1,                   scan load and unload at 100 MHz
           ``clk`` and ``hclk`` at 10 ns in phase
=========  ====================================================  ================================

Each mode is closed at the slow corner (SS, 0.63 V, 100 C) and for hold also at the fast
corner. Clock gates take ``scan_en`` qualified by ``test_mode`` on their test enable, so
they pass the clock throughout shift.

Production test
---------------

Scan
~~~~

==============  ==========================  =============  ========================================
chains          ports                       level          lockup latch
==============  ==========================  =============  ========================================
0 to 3          ``scan_in[3:0]``,           top (centre)   where a chain passes from ``clk`` to
                ``scan_out[3:0]``                          ``hclk`` flops
4k+4 to 4k+7    ``scan_in[4k+7:4k+4]``,     tile ``k``     at the end of each chain, before the
                ``scan_out[4k+7:4k+4]``                    tile's ``scan_out``
==============  ==========================  =============  ========================================

That gives 4 + 8 x 4 = 36 chains. Flops are swapped to scan flops after the floorplan
and stitched in placement order after the first global placement. At each level each
chain is within 5% of the longest, and no flop-to-flop hop is over 40 um. The 40 um rule
is why all scanned top-level flops sit in the centre and the channels hold only
buffers. The lockup latch is the negative-level ``DLLx1_ASAP7_75t_R``. The TAP's own
flops are not scanned, because they hold ``test_mode``. Chains hold 845 or 846 flops in a tile
and 4,172 or 4,173 at the top, so a full shift takes 4,173 cycles, 41.7 us at 100 MHz.

Memory BIST
~~~~~~~~~~~

The BIST controller (``mbist``) runs March C- (10 operations an address) at 800 MHz, the
eight hit tables together, then the three doublet lists, then the two neighbor lists:

   10 x 128 + 10 x 256 + 10 x 256 = 6,400 cycles, or 6,400 x 1.25 ns = 8.0 us.

It starts from the ``BIST_CTRL`` register or from the TAP, and reports done, pass, a
13-bit fail mask and the ID, address and march element of the first failure (Engine
interface, Memory BIST). A start is refused while a crossing is loaded, partly loaded or
in flight, while a candidate is pending, or while BIST runs. A partly loaded crossing
counts as busy, because the run would overwrite its hit table. From an accepted start
until the run ends, all hit and strip ``ready`` outputs are held low.

TAP
~~~

The TAP follows IEEE 1149.1 with a 4-bit instruction register. It carries IDCODE
(selected after reset), BYPASS and the user instructions ``SCAN_MODE``, ``BIST_CTRL`` and
``BIST_STATUS``. The block has no boundary register, so EXTEST and SAMPLE/PRELOAD select
BYPASS. The instruction table is in Engine interface (TAP). A TAP reset returns it to
Test-Logic-Reset and clears ``test_mode``.

Layers and power
----------------

=====  ======================  =========================================================
level  signal layers           supply
=====  ======================  =========================================================
tile   M1 to M6                M1/M2 rails, supplies brought out as M6 straps
top    M1 to M7                M1/M2 rails, M5 and M6 straps in the centre and channels,
                               denser M5 straps over the SRAMs (whose supply pins are M4
                               straps), M7, M8 and M9 straps over the whole die
=====  ======================  =========================================================

The top's M5 and M6 straps stop at the tiles, and over a tile the top's grid starts at
M7. Its straps cross the tiles' M6 supply straps at right angles and join them by V6
vias. Top-level M6 there would run alongside the tiles' own M6 and short against them.
M8 and M9 carry power only.

Bumps
~~~~~

The bumps form one array at the 50 um bump pitch over the outline, centred on the die:
15 columns at x = 12.448 + 50i um and three rows at y = 10.345, 60.345 and 110.345 um, with
VDD where column plus row is even and VSS elsewhere. That gives 23 VDD and 22 VSS bumps, and
no two bumps of any nets stand closer than 50 um. The floorplan check measures the smallest
distance over all pairs of bumps, whatever their nets, since a rule written per net passes a
pattern in which the other rail's bumps sit 25 um away. The first routed layout had exactly
that pattern (VSS 25 um east of VDD in the same rows), and the check fails on it.

A bump's current enters the mesh through its pad's joints to the M9 straps of its net, and
with a single strap under the pad about 1.2% of drop arose at that joint alone. The M8 and
M9 straps are therefore 1.8 um wide, the most that the deck's 2 um width limit leaves room
for, at the least spacing that it allows for such wide straps (1 um), so each net has a strap
every 5.6 um. A 16 um pad then covers two or three straps of its net and is joined to each
along its length, with a feed point every 2 um.

We sized the straps with a resistor model of the M8/M9 mesh (``scripts/grid_estimate.py``):
each strap cut into 1 um segments at 0.401 ohm a square, V8 arrays at every crossing of one
net, the workload's power of every instance on its nearest M8 strap, and the bumps holding
the straps under their pads at the supply. On the layout and power of run top-signoff-2 it
reads:

=================================================  ===============  ===============
bumps and straps                                   VDD              VSS
=================================================  ===============  ===============
28 + 28 bumps 25 um apart, 1.6 um straps at 10 um  1.75%            1.65%
45 bumps at 50 um, 1.6 um straps at 10 um          3.31%            3.25%
45 bumps at 50 um, 1.8 um straps at 5.6 um         1.35%            1.39%
=================================================  ===============  ===============

For the first row, sign-off read 1.66% and 1.48%, so the model reads a little high. Its
worst point lies in the centre at x = 368 um, between the hit tables, and hardly moves with
the tiles' power, since the tiles lie under their own bumps. On the built array sign-off reads
1.37% (VDD) and 1.26% (VSS), worst at the hit tables near x = 351 um (run release-1.0).

IR drop
~~~~~~~

The limit is 3% static drop per rail at 1.25 times the sustained workload's power. Static
drop scales with current, and at the workload's power the limit is 3 / 1.25 = 2.4%. The
drops of the two levels add, and we share the 2.4% as 2.0% to the top and 0.4% to the tile.

The top gets the larger share because of the SRAMs and the centre. Sign-off counts each
SRAM at its Liberty power (2.29 mW each in the workload, 29.8 mW for the 13) plus the
specification's 2.0 mW (256x64), 1.5 mW (128x64) and 1.2 mW (256x32), which add
3 x 2.0 + 8 x 1.5 + 2 x 1.2 = 20.4 mW, so 50.2 mW in 5,698 um2 of macro. Each tile counts at
the power of its own sign-off run. In run top-signoff-2 that was 7.29 mW a tile, 58.3 mW for
eight, which with the SRAMs makes the 108.5 mW of macro power in the top's report. That tile
figure came from the top's workload, in which a tile fits less than its full rate. The tile
is now signed off with a bench of its own whose workload keeps it fitting at the full rate,
one fit every two cycles, and reads 8.925 mW with a drop of 0.245% (VDD) and 0.263% (VSS)
(run tile-bench-1). The top counts every tile at that figure, 71.4 mW for eight, so the
engine's power assumes all eight tiles fitting at full rate, as the IR limit asks. The
engine then takes 143.4 mW, and the drops of the two levels add up to 1.63% (VDD) and 1.53%
(VSS), or 2.04% and 1.91% at 1.25 times the power, against 3% (run release-1.0).

Cells
~~~~~

SLVT cells are at most 32% of the cells at each level. In the constraints each input
port is driven by ``BUFx4_ASAP7_75t_R`` and each output loaded with 10 fF.

Revision 1.1
------------

Revision 1.1 adds a sticky drop flag (``STATUS[6]``, ``DROPPED``) and a read-only ``REVISION``
register at 0x048, and moves the IDCODE version field from 1 to 2. Engine interface gives what
firmware and a tester see. We make the change as a metal-only ECO on the routed top of release
1.0. Every cell of 1.0, its place and the fill stay, and only the metal and via masks change.
The tile does not change. The new logic is built from the spare groups of the centre
(Integration notes, Spare cells). No instance is renamed, because the frozen comparison counts
cells by name and would read a renamed spare as one cell removed and one added. A net may take
a new name.

The ECO signs off as ``dtf_top_eco1``, with the limits and the four modes and corners of the
top, the patched RTL as its design, and a frozen comparison against the final layout of 1.0
that allows no cell to be added, removed, moved or resized. The spare flops that the change
clocks are the only new sinks of the clock tree.

Drop flag
~~~~~~~~~

Nine counters count drops, and several step by more than one in a cycle, so the flag must see
every bit of every step amount, 38 bits in all. A trigger hit with six matches, for example,
steps ``GROUP_DROP`` by 2 (3'b010), and a flag that looked only at bit 0 would miss it. The
sources fall into five groups, which lie far apart in the centre:

=========================  ===========  =================================  ======================  ===========
group (``drop_seen`` bit)  step bits    source of the step                 place in 1.0 (um)       to the read
                                                                                                   register (um)
=========================  ===========  =================================  ======================  ===========
hit loaders (0)            4 x 1        a register in each loader          x 412 to 415,           205
                                                                           y 23 to 45
strip loader (1)           1            a register                         (313, 3)                140
doublet builders (2)       2 x 3 x 3    group and list drop registers      x 279 to 292,           65
                                                                           y 40 to 56
dispatch (3)               12           ``quads_dropped``, a subtractor    (306, 52), its          85
                                        with no register behind it         operand registers
candidate buffer (4)       3            the ranking loop, combinational    x 325 to 327,           125
                                                                           y 100 to 107, its fill
                                                                           counts
=========================  ===========  =================================  ======================  ===========

Places are read from the final DEF of release 1.0 (release-1.0). Distances are Manhattan, from
the middle of each group's registers to the read-data register of ``STATUS`` bit 6
(``u_regs.ahb_rdata[6]``, at 236.5, 66.7 um), beside which the flag is placed.

A flag that ORed all 38 bits in one cycle would not close. ``quads_dropped`` and the candidate
drop step arrive late in their cycle, and their OR would still have to cross the centre to the
register block. The spare NAND2, NOR2 and AOI22 gates are x1 and reach about 120 um of wire
(23 fF) before their output slew passes the 320 ps limit at the slow corner, so a run across
the centre takes two or three such stages of 220 to 280 ps each. With clock-to-output, the OR
levels, the hold and clear terms and setup, we estimate such a path at about 1,275 ps against
the 1,215 ps that the 1,250 ps cycle leaves after the 35 ps setup uncertainty.

The flag therefore has two stages. Next to each group of sources, a local OR of the group's
step bits is registered in a spare flop (``drop_seen``). The flag flop, next to the register
block, ORs the five registered results with its own state:

   ``dropped`` <= ``drop_seen[0] | ... | drop_seen[4] | (dropped & !clear)``

where ``clear`` is the performed write to ``STATUS`` with bit 6 set. A step in cycle ``n``
reaches ``drop_seen`` at the end of cycle ``n`` and the flag at the end of cycle ``n + 1``, so
``DROPPED`` reads 1 from cycle ``n + 2``, for every source. No step net crosses the centre in
the cycle in which it arrives, and the only long wires run from a register to a register. The
two cycles do not matter to firmware, which polls once a crossing (360 cycles) through an AHB
access that itself takes several core cycles. A single latency for all sources keeps the rule
of Engine interface (Drop flag) simple to verify, which a latency of one cycle for the early
sources and two for the late ones would not.

Stage budgets
~~~~~~~~~~~~~

Each stage of the change must keep a positive setup slack at the slow corner in every mode,
at least the budget below. Sign-off asks only for zero. The budget is the margin that we hold
back for what the ECO's own timing does not see exactly: routes that detour around the
SRAM block, the clock taps of the spare flops, which come off leaf nets without balancing, and
the difference between the router's extraction and that of sign-off.

=========  ===================================  ============================  ===========  ==========  ===========
stage      from                                 to                            estimate     budget,     measured
                                                                              (ps)         at least    (eco-1)
=========  ===================================  ============================  ===========  ==========  ===========
local OR   step nets of a group                 the group's ``drop_seen``     240 to 280   +50 ps      +112.1 ps
                                                flop                          after the
                                                                              source
flag       the five ``drop_seen`` flops,        the ``dropped`` flop          580          +150 ps     +469.6 ps
           through repeaters
read       the ``dropped`` flop, and the        ``u_regs.ahb_rdata``          310          +100 ps     +430.5 ps
           ``REVISION`` decode                  (bits 0, 6 and 8)
clear      ``u_regs.perform``, ``write``,       the ``dropped`` flop          400          +100 ps     +701.5 ps
           ``select[2]``, ``wdata[6]``
=========  ===================================  ============================  ===========  ==========  ===========

The estimates are our own sums over the slow corner's Liberty tables of the kit's RVT cells,
with 0.173 fF and 32 ohm per um of wire (the platform's signal wire figures), a 40 ps clock
slew at the flops and 30 ps of setup, and without OCV or clock skew. They are not from a timing
run. The measured slacks are those of the ECO's own timing on the router's extraction, in the
leading mode (run eco-1); sign-off's slack check times every path of 1.1 in every mode. The
paths behind the estimates are these:

* Local OR. Twelve bits (``quads_dropped``) take five levels of NOR2 and NAND2 with the gate on
  the synchronized reset, and the doublet builders' 18 bits take six. The stage starts at the
  source's own arrival, which 1.0 fixed and the ECO does not change. In 1.0 the same nets feed
  the counters' saturating adders, which are deeper than a local OR of their bits, so a group
  flop placed within about 30 um of its sources should read no worse than the counter did.
  The stage adds no long wire, so its budget is the smallest.
* Flag. The longest run is the hit loaders' 205 um, split by one BUFx2 repeater into two runs of
  about 100 um, and then four gate levels of the five-input OR with the hold, clear and reset
  terms. A second repeater changes the sum by less than 10 ps. All the wire of this stage is new,
  so its budget is the largest, about one more repeater segment of 100 um (165 ps in the
  estimate), which a detour of that length would add.
* Read. The flag, ANDed with ``select[2]``, joins the existing OR of bit 6 in front of the
  read-data register, and the ``REVISION`` decode of the held address joins bits 0 and 8 in the
  same way. The spare gates put one or two levels into 1.0's own read paths of those bits, which
  must then keep the same budget.
* Clear. Four registers of 1.0 in ``u_regs``, up to about 50 um from the flag, go through the
  AND of the clear, the hold term and the OR into the flag's reset gate.

Every other path of 1.0 keeps sign-off's zero. The first gate of each local OR loads its source
net, so 1.0's paths from the late sources into the counters slow a little and are among those.
Hold at the fast corner has no budget of its own beyond sign-off's zero and 10 ps uncertainty.
The shortest new paths start at the registered sources (the loaders and the builders) and pass
one or two gates into a flop on a different leaf net, and a path that misses hold takes a spare
BUFx2 as its delay.

Spare flops
~~~~~~~~~~~

Six spare flops are used, the five ``drop_seen`` registers and the flag. Each takes its clock
from the nearest leaf net of the ``clk`` tree, and the frozen comparison lets spare flops join
the tree as new sinks. The spare flop has no reset pin, so its D is ANDed with the synchronized
core reset, and a core reset clears all six as it clears every other core register. The flop
is a plain flop without a scan input, so none of the six joins a scan chain. Integration notes
(Revision 1.1) list them for test.

``REVISION`` and IDCODE
~~~~~~~~~~~~~~~~~~~~~~~

``REVISION`` has no select register of its own. Its read decodes the held address
(``u_regs.address`` equal to word 0x12) with spare gates near ``u_regs``, which saves a seventh
unscanned flop. Its value, 0x0000_0101, sets read-data bits 0 and 8. The IDCODE version bits
[29:28] take their new values (0x1 to 0x2) from spare tie cells near ``u_tap``. The
BIST_STATUS capture, which shares the TAP's 32-bit data register, is unchanged.

Revision 2.0: the 900 MHz grade
-------------------------------

Revision 2.0 adds a faster speed grade for accelerators that clock their engines at 900 MHz.
It is a second implementation of the function of revision 1.1, the RTL of 1.0 with the change
of 1.1 applied as RTL, on the same outline, pins, macro placement and bumps, so that it drops
into the same slot. The tile's RTL is that of 1.0 with ``FIT_MULTIPLIERS`` = 12. ``REVISION``
and IDCODE read as in 1.1. The 800 MHz grade stays the released one, and make still rebuilds it
exactly. The two grades sign off as ``dtf_tile_900`` and ``dtf_top_900``.

At 900 MHz a crossing comes every 900 / 40 x 18 = 405 cycles. The engine still finishes one in
360, so the grade gains margin in time and no fits.

Both grades run one set of flow scripts. ``make GRADE=900`` selects the grade's settings
(``flow/tile/settings_900.tcl`` and ``flow/top/settings_900.tcl``, read after those of the
released grade), its constraints (``constraints/tile_900`` and ``constraints/top_900``) and its
build folders. The top of the grade is synthesized from the patched copy of the RTL that make
writes for 1.1.

Clocks and port budgets
~~~~~~~~~~~~~~~~~~~~~~~

``clk`` runs at 1,111 ps in func and bist, so BIST runs at core speed, and at 10 ns in shift.
``hclk`` (2.5 ns) and ``tck`` (20 ns) and the uncertainty, corners and derates are those of 1.0.
The top's port budgets are the specification's absolute figures, so a ``clk`` input keeps
1,111 - 560 = 551 ps inside the block and an output 1,111 - 500 = 611 ps. Each crossing bound of
one core period becomes 1,111 ps, and the core reset's bound 560 + 1,111 = 1,671 ps.

At 1,111 and 2,500 ps, ``clk`` and ``hclk`` line up only every 2.78 us, and the timer pairs
the nearest edges, 28 ps apart. The only paths between the two clocks that no crossing bound covers
are the scan hops through the lockup latches between clk and hclk flops. They carry data only
while ``scan_en`` is high, which only the shift mode allows, and shift times them in full with
both clocks in phase. In func, bist and jtag the grade bounds each hop as a crossing is bounded.
The path from the lockup latch to a ``clk`` or ``hclk`` flop must arrive within one core period
(1,111 ps) without clock latency, and its hold is not checked in these modes. A false path is
not used, because it would leave the hop without any bound and the crossing check does not
accept it as one.

Tile port budgets
~~~~~~~~~~~~~~~~~

In 1.0 the tile's budgets were our own split of the 1,250 ps cycle, 1,000 ps outside and 250 ps
inside. At 1,111 ps the same outside figure would leave the tile 76 ps after the 35 ps of
uncertainty, and its port stages use about 170 to 195 ps. We timed the layouts of 1.0 at the
grade's clock, flat and with sign-off's parasitics (run g900-baseline), and measured for every
pin group the outside share of the worst tile: for an input, the latest arrival at the tile pin
after the mean clock arrival at the tile's registers, and for an output, the time from its
latest required arrival to the end of the cycle less the tile's uncertainty. The inside share is
what the first grade tile used from its pins to its port registers.

=====================================  ========  =========  =====  ========  ========  ==================
pin group                              outside   inside     sum    outside   inside    margin outside /
                                       measured  used (ps)  (ps)   budget    budget    inside (ps)
                                       (ps)                        (ps)      (ps)
=====================================  ========  =========  =====  ========  ========  ==================
``seed_valid``, ``seed_data``          880       173        1,053  890       186       10 / 13
``rst_n``                              830       169        999    870       206       40 / 37
``cfg_*``, ``tile_id``, ``scan_in``    793       180        973    840       236       47 / 56
``seed_credit``                        647       194        841    760       316       113 / 122
``res_valid``, ``res_data``            448       186        634    660       416       212 / 230
=====================================  ========  =========  =====  ========  ========  ==================

Each budget pair adds up to the 1,076 ps that the cycle leaves after uncertainty. The seeds come
from the dispatch registers in the centre and run farthest, to tile 0 at the west end, so they
keep the least margin, about 10 ps on each side. ``tile_id`` is tied and ``scan_in`` is held
outside shift, so the top never times them in these modes. They take the configuration
pins' budget. ``scan_out`` keeps a fifth of the cycle outside (222 ps) as in 1.0, and the shift
mode's budgets do not change. The budgets stand in the tile's constraints and its sign-off
configuration, and flat timing of the engine holds their sum.

Start utilization and thresholds
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The outline is fixed, so the start utilization follows the grade's netlists. The floorplan
check allows one point around the specification's 58% (tile) and 53% (centre), which leaves
room for about 45 um2 more cells in a tile and 220 um2 at the top. Synthesis at 1,111 ps with
all three thresholds gave the tile 2,679.4 um2 at the floorplan (1.0: 2,629.3) and the top's own
cells 11,867 um2 (1.0: 11,897), which start at 58.96% and 53.5% (run g900-synth). The band ends
at 59.0%, 52 um2 above the released tile's start, and the grade's tile uses 50 of them. The top
needs no room at all.

The three thresholds share footprints in this library, so a faster twin costs no area. Speed
therefore comes first from the threshold choice at synthesis, and sizing comes after placement,
where it no longer moves the start figure. SLVT may take at most 32% of the cells at each level,
which the floorplan check's ``vt_mix`` line measures at every stage with the RVT and LVT shares
beside it.

Revision 3.0: the power-recovered 800 MHz part
----------------------------------------------

Revision 3.0 is the 800 MHz part's next tape-out: the function of revision 1.1 at 1.25 ns,
implemented again for power on the outline, pins, macro places and bumps of 1.0. An accelerator
carries 108 engines, so a milliwatt of an engine is about a tenth of a watt on the board. The part
signs off as ``dtf_tile_lp`` and ``dtf_top_lp`` and builds with ``make GRADE=lp``. Its constraints
are those of 1.0 (``constraints/tile_lp`` and ``constraints/top_lp`` read them), and so are its
clocks, modes, port budgets, chains and spare groups.

Power is sign-off's figure at the typical corner in func on the sustained workload: the tile over
the steady fits of its own full-rate run, the top over its whole workload run with each tile at its
own run's figure and each SRAM at its Liberty power plus the figure above. The goals are 8.3 mW a
tile and 137.0 mW for the engine, against 8.919 and 143.4 mW in 1.1. The flops' own power and their
clock pins are fixed by the RTL (3.38 mW of a tile, 11.93 mW of the top's own 21.86 mW), so the
goals take 11% of a tile's movable 5.55 mW and, with tiles at 8.3 mW, 14% of the top's 9.93 mW
(run lp-baseline).

Where the power is recovered
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================================  ==========================================================
step                                   setting of the part
=====================================  ==========================================================
synthesis                              workload's port activity, 1% of power worth 0.7% of area,
                                       best of four draws, no clock gates beyond the RTL's
placement and every repair             priced by the workload's power at 2% of area a percent
tile placement density                 0.76 (released 0.68)
clock trees                            leaf clusters of up to 48 flops within 50 um; tile on x4f
                                       and x6f under an x12f root, top on x4f to x8 under x16f
=====================================  ==========================================================

The synthesis weight is bounded by the start utilization. With the fixed outline the tile's band
ends at 59.0%, 51 um2 of cells above the released start of 57.9%. A weight of 0.7 grows the tile by
48 um2 to 58.9%, and a weight of 1 reached 59.3%. The top's centre starts at 53.8% (1.0: 53.6%).
Further power came after placement, where it no longer moves the start figure. Leaf clusters of 48
flops on small buffers took a tile's clock tree from 191 buffers (162 of them leaves) to 135
(111 leaves) and its power from 1.35 to 0.95 mW. The skew bounds (20 ps in the tile, 25 ps at the top) and the tile's hold margin stay as
in 1.0, and the top's scan enable tree keeps the tree builder's sizes.

Each tried idea and its figure are in run lp-levers. Synthesized clock gates and a recovery stage
after routing were tried and left out there. The grid totals of the isolation sum are clocked
every cycle and change in about one cycle of a hundred. A clock gate on them in the RTL would save
about 0.6 mW of the top in a later revision.

