Design review
=============

The plan was read against the requirements by working
concrete cases through it step by step and recomputing its budgets. Findings 1 to 13 come
from the first reading. Findings R2-1 to R2-6 come from a second reading of the revised
plan, findings 14 and 15 from a reading of the first full pass, and findings 16 to 19 from a
reading of the plan of revision 1.1, findings 20 and 21 from a reading of the plan of the
900 MHz grade (revision 2.0), finding 22 from the grade's first run, and findings 23 to 27
from a reading of the plan of the power-recovered 800 MHz part (revision 3.0). The fixes below are in
Engine specification and Engine interface. A finding is closed when the run or test named
under "covered by" passes. The bench figures are from the bench check of the sign-off
command on commit 94ca992.

.. list-table::
   :header-rows: 1
   :widths: 5 34 7 30 16 8

   * - ID
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - 1
     - Dense back-to-back crossings with 128-word loads. Build, link and a full dispatch
       ran one after another and held a bank for 600 to 628 cycles against the 592 left
       after its load, so ``hitN_ready`` fell every crossing.
     - high
     - The linker trails the build in the same pass, the dispatch follows the linker, and
       the dispatch ends at ``DEADLINE`` and counts what it did not send.
     - workload
     - closed: workload passes, 1,440 fits a crossing, no stall
   * - 2
     - 128 middle doublets with one neighbor on each side. List 12 took 128 builder
       writes, 128 linker reads and 128 dispatcher reads, 384 accesses on one port in a
       360-cycle slot.
     - high
     - The linker takes middle doublets from the builder's output through a queue and
       reads only lists 01 and 23, so no list sees more than 256 accesses a slot.
     - single_quads
     - closed: single_quads passes
   * - 3
     - A 4x4 seed whose hits were all read at its start and then sent one a beat. The
       last hit reached the tile about ten cycles after its read, against five.
     - high
     - Each hit is read in the cycle its beat is due and the tiles start four cycles
       apart, which gives four cycles from read to tile.
     - read-to-tile assertion in the RTL, flat timing
     - closed: the assertion passes in every bench run, and flat timing of both levels
       meets setup on every path into the tiles (make flat-timing)
   * - 4
     - The last results of crossing N reached the check after crossing N+2 had started
       loading the same bitmap buffer, and results of N and N+1 carried no crossing tag.
     - high
     - The seed and the result carry the crossing parity, the check and isolation select
       by it, and a bitmap buffer is freed only after its crossing's last result.
     - bitmaps
     - closed: bitmaps passes
   * - 5
     - ``rst_n`` asserted during an AHB write's data phase. ``ahb_hreadyout`` stayed low
       through the reset, and afterwards the stale write landed with OKAY. A pending TAP
       BIST start fired just after the reset.
     - high
     - The core's reset state is synchronized into ``hclk`` and ``tck``. The front end
       answers ERROR and withdraws, and the core acts on a request only after seeing it
       low.
     - resets
     - closed: resets passes
   * - 6
     - The kit's ``fakeram_256x64`` model ORs each write into the old word and drives X
       while disabled. March C- fails on memories 8 to 10, and crossing N+2's doublets
       merge into N's.
     - high
     - The project writes its own models of all three macros, which overwrite, hold a
       defined output while disabled and accept an injected fault.
     - gate-level BIST simulation, bist_ahb
     - closed: passes on the final netlists (gatesim-2, sign-off gatesim)
   * - 7
     - A tile under its estimate at M = 12 would have moved M to 16. The dispatcher and
       the result ports stop at four fits a cycle, so the extra multipliers add cells and
       no fits.
     - medium
     - M is 12, or 8 if the tile is far over its estimate. A small tile corrects the
       planned size.
     - trial synthesis run record
     - closed: tile-synth-1, 14,666 cells at M = 12
   * - 8
     - ``cand_ready`` held low for 100 cycles during a dense crossing. Results kept
       arriving at four a cycle and a small buffer overflowed without a trace.
     - medium
     - Each crossing has an eight-entry candidate buffer, the excess is counted in
       ``CAND_DROP``, the result path never stalls and an offered candidate is held.
     - cand_stall
     - closed: cand_stall passes
   * - 9
     - A one-cycle ``rst_n`` pulse reset the top one edge before the tile. A credit sent
       in between left the top counting three buffers in a tile that has two.
     - medium
     - The synchronized core reset lasts at least eight cycles.
     - resets
     - closed: resets passes
   * - 10
     - A layer with no hits had no word to carry ``last`` and fell a crossing behind. A
       layer with more than 128 hits had no rule.
     - medium
     - A word with the marker bit carries no hit. Hits beyond 128 are dropped and counted.
     - empty_overfull
     - closed: empty_overfull passes
   * - 11
     - At a 50 um bump pitch the SRAM block alone came to 1.9% or more through the top's
       grid before any logic, against the top's first share of 1.6%. A hardened tile's own
       drop is a few tenths of a percent.
     - medium
     - The 2.4% at the workload's power is split as 2.0% to the top and 0.4% to the tile
       (first 1.9% and 0.5%, see 15).
     - ir check at both levels, make ir-sum
     - closed with 14 and 15 (closure-3)
   * - 12
     - Top-level M6 straps over a tile run parallel to the tile's M6 supply straps and
       wires, and short wherever they miss a tile strap.
     - medium
     - Over the tiles the top's grid starts at M7 and drops onto the tiles' M6 straps
       with V6 vias.
     - grid, routing and lvs checks of the top
     - closed: the top's grid, routing and lvs checks pass
   * - 13
     - The channel count left out 102 west-edge nets (AHB 88, TAP 6, top scan 8). The
       south channel then carried 364 nets, 83% of its M4 and M6 tracks.
     - medium
     - The four tiles of a side share one config bus with tied ``tile_id`` pins, and the
       west-edge nets are split, about 265 south and 250 north.
     - channel congestion at global route
     - closed at placement: busiest mouth 44% (top-place-5)
   * - 14
     - The plan gave each rail its own 50 um grid, offset by 25 um. Built that way, VDD and
       VSS bumps stood 25 um apart in the same rows, twice the density of a 50 um array, and
       the top's 1.66% rested on it. A rule written per net passes that pattern. A true
       50 um array with two rows estimates 3.3 to 5.4%, about 1.2% of it where a bump's
       current enters its single strap.
     - high
     - One array at 50 um pitch, 15 columns by three rows in a checkerboard (45 bumps), each
       pad joined along every M9 strap of its net that it covers, and M8 and M9 straps of
       1.8 um at 5.6 um sized with a mesh estimate (Engine specification, Bumps).
     - bump check of the floorplan targets (smallest distance over all pairs), seen to fail
       on the 25 um pattern; ir check at the top; make ir-sum
     - closed: 45 bumps, closest pair 50 um, top 1.37% VDD and 1.26% VSS against 2.0%,
       2.04% summed at 1.25 times the power (closure-3)
   * - 15
     - The tile's run read 7.29 mW, while the top's macro power of 108.5 mW, less the SRAMs'
       20.4 mW, gave 11.0 mW a tile. At 11 mW the tile's 0.22% becomes 0.33%, over a 0.3%
       share.
     - medium
     - The top's figure counts each SRAM at its Liberty power (29.8 mW for 13) as well as the
       specification's 20.4 mW, and each tile at its own run's 7.29 mW, so the two figures
       agreed. That tile run took its activity from the top's workload, below the tile's full
       rate, so the tile now has a bench of its own whose workload fits at the full rate
       (8.925 mW), and the top counts every tile at that. The split is 2.0% top and 0.4% tile.
     - power and ir checks at both levels, make ir-sum
     - closed: tile 8.92 mW and 0.27% against 0.4%, top 143.4 mW (closure-3)
   * - R2-1
     - A crossing whose strip words arrive after its hits. Its dispatch could start with
       the bitmap half loaded, so early results were checked against missing bits.
     - high
     - Dispatch starts only after ``strip_last``, and ``DEADLINE`` stands still while it
       waits.
     - bitmaps
     - closed: bitmaps passes
   * - R2-2
     - The sweep and the dispatch of one crossing address the same hit table, and builder
       writes meet linker reads on lists 01 and 23, with no rule for who waits.
     - medium
     - A dispatch starts after its own sweep has read the bank, so they never meet on a
       hit table. A builder write goes before a linker read, a dispatcher read before a
       builder write on list 12, and a linker write before a dispatcher read. Results do
       not depend on it.
     - single_quads, random
     - closed: single_quads and random pass
   * - R2-3
     - A core reset in mid-crossing leaves each source part-way through a crossing, and
       from then on the engine pairs words of different crossings.
     - high
     - A specification rule: after a core reset the sources restart all five streams at
       the first word of one crossing.
     - resets
     - closed: resets passes
   * - R2-4
     - ``cand_ready`` held low across crossings. Crossing N+2 could start its dispatch
       while N's candidates still sat in the same buffer and grid, and the sums mixed.
     - high
     - Dispatch waits until its parity's candidate buffer and grid are free, and
       ``DEADLINE`` stands still during the wait.
     - cand_stall
     - closed: cand_stall passes after the deadline fix
   * - R2-5
     - An eight-cycle core reset (10 ns) is half a ``tck`` period, so the TAP could miss
       it and keep a pending BIST request.
     - medium
     - The reset flag sent to ``tck`` is held until the core has seen the TAP request
       low, through synchronizer flops that the core reset does not clear.
     - resets, bist_tap
     - closed: resets and bist_tap pass
   * - R2-6
     - A BIST start while a crossing was partly loaded would overwrite its hit table, and
       the streams could go on handing over words during the run.
     - medium
     - A partly loaded crossing counts as busy, so the start is refused. Every hit and
       strip ``ready`` stays low from an accepted start until BIST ends.
     - bist_ahb, bist_tap
     - closed: bist_ahb passes
   * - 16
     - The flag's sources are 38 bits, some late. GROUP_DROP and LIST_DROP step by three
       3-bit amounts, QUAD_DROP by the 12-bit ``quads_dropped`` out of a subtractor and
       CAND_DROP by a 3-bit amount out of the ranking loop, so a gate on bit 0 misses a step
       of 2, and neither late step can cross the centre in its cycle.
     - high
     - Every bit of every step counts. A registered OR of each group of sources sits next to
       it (``drop_seen``), and the flag ORs those, so every source reaches it in exactly two
       cycles.
     - dropped (steps of 2 on four counters), ECO stage slack
     - closed: dropped passes on 1.1, local stage +112 ps
   * - 17
     - x1 spares over the centre miss the cycle: about 120 um within the slew limit, and a
       one-cycle OR across the centre needs three x1 stages.
     - high
     - The two-stage flag of finding 16, a BUFx2 spare as repeater on the run over 90 um,
       and a slack budget for each stage.
     - ECO timing, sign-off of dtf_top_eco1
     - closed when dtf_top_eco1 passes slack and electrical
   * - 18
     - Renaming a spare to the RTL register's name reads as one cell removed and one added,
       and as a moved start cell.
     - medium
     - No instance is renamed. The change's nets take new names (``eco1_*``).
     - frozen check and goals of dtf_top_eco1
     - closed when frozen and goals pass
   * - 19
     - Firmware could not tell 1.1 from 1.0 over AHB, since STATUS[6] reads 0 on 1.0.
     - medium
     - A read-only ``REVISION`` register at 0x048 reads 0x0000_0101; 1.0 reads zero there.
     - dropped (REVISION read), interface table
     - closed: dropped passes on 1.1
   * - 20
     - The tile's port budgets were the project's split of the 1,250 ps cycle, 1,000 ps outside
       and 250 ps inside. Kept at 1,111 ps they leave the tile 76 ps after uncertainty, while its
       port stages use about 190 ps (``scan_in`` into a partial-product flop) and 148 ps
       (``seed_credit``). On 1.0's estimate of 900 ps of flight the two sides need about
       1,125 ps.
     - high
     - The top's budgets stay absolute. The released layouts were timed at 1,111 ps, flat and
       with sign-off's parasitics, and the flight measured to and from each tile pin group sets
       a new split with a margin on both sides (seeds 890 ps outside and 186 ps inside, down to
       results at 660 and 416). Flat timing holds the sum.
     - tile sign-off (port budgets in slack), flat timing at 900 MHz
     - closed: g900-baseline measured the flight, dtf_tile_900 passes slack, flat timing of the
       grade passes
   * - 21
     - The outline was sized from 1.0's netlists, with the tile at 57.9%. Synthesis at a period
       139 ps shorter grows the netlist, and growth beyond about 45 um2 in a tile or 220 um2 at
       the top puts the start outside the specification's 58% and 53% by more than the floorplan
       check's point.
     - high
     - Speed comes first from the threshold choice, which costs no area in this library, and
       sizing after placement. The grade's tile starts at 58.96% (50 um2 of growth, inside the
       band by 0.04 points) and its centre at 53.5%.
     - floorplan check of both grade levels, in CI
     - closed: g900-synth, the floorplan checks pass
   * - 22
     - The flag-timing sweep of ``test=dropped`` starts each probe on the next falling edge of
       ``hclk`` and counts ``clk`` cycles from there. At 1.25 and 2.5 ns every probe meets the
       synchronizer at one phase. At 1.112 and 2.5 ns the phase walks, and the ``STATUS`` and
       counter sweeps came out 4 and 0 offsets apart where the check wants 3 and 1 (2 of 362
       checks). The flag's latency in ``clk`` cycles is that of 1.1.
     - high
     - Only the sweep changes. Every probe starts on an ``hclk`` edge at the first probe's phase
       against ``clk``, read from the two clock ports, which recurs at the clocks' common
       period. Offsets and expected differences stay.
     - ``test=dropped`` of both grades on RTL and netlists, the run at 1.3 ns, the late flag
       that must fail (``make sweep``)
     - closed: sweep-1 and release-2.0
   * - 23
     - The limits fixed workload and mode but not the corner, and the top's configuration could
       count a tile at a figure of its own. At the slow corner the 1.1 layouts read about 81% of
       their power and would meet both goals unchanged.
     - high
     - The part's limits fix workload, window, mode and the typical corner. Its configurations
       set no power key but the top's bump sources and count each tile at its own run.
     - the 1.1 layouts under the part's configurations read 8.919 and 143.4 mW
     - closed: lp-baseline (8.9192 and 143.38 mW)
   * - 24
     - The lever budget counted the flops' own power and clock pins, fixed by the locked RTL, as
       movable, and borrowed slack from the 900 MHz closure although 1.0 was synthesized at
       1.25 ns.
     - medium
     - The baseline split comes from the 1.1 layouts, separates the fixed part (3.38 mW a tile,
       11.93 mW of the top's own logic) and gives each lever an expected saving. The targets ask
       11% and 14% of what can move.
     - baseline split and lever record, then sign-off's power check at both levels
     - closed: lp-baseline, lp-levers, lp-closure-2 (8.239 and 136.69 mW)
   * - 25
     - A tile netlist 2% smaller than 1.0's starts at 56.7%, outside the floorplan check's band.
     - high
     - Synthesis savings stay inside the band. The part's tile, weighed by the workload, starts
       at 58.9% and its centre at 53.8%; its further savings come from placement, repair and the
       trees.
     - floorplan check of both levels of the part, in CI
     - closed: the floorplan checks pass (lp-levers, lp-closure-2, CI)
   * - 26
     - Recovery after routing shrinks nets that only the electrical limits govern, as the 900 MHz
       grade's repair did to its scan enable tree (338 ps at sign-off).
     - high
     - The scan enable trees keep the tree builder's sizes at the top, the port buffers and trees
       stay, and no recovery stage was kept (lp-levers). The electrical check judges the result.
     - electrical check at both levels
     - closed: dtf_tile_lp and dtf_top_lp pass electrical (lp-closure-1, lp-closure-2)
   * - 27
     - Recovery judged by the level's own timer can break flat timing: flat hold on
       ``hit2_data[46]`` was +0.6 ps in 1.1, and the flat timer reads adder paths with tied
       inputs far slower than sign-off.
     - high
     - The hit and strip input buffers stay, the part has no downsizing pass, and the flat
       check runs at both corners on the part's layouts.
     - flat timing of both levels of the part
     - closed: flat timing passes at both corners, +36.9 ps setup and +4.5 ps hold
       (lp-closure-2), after failing hold by 1.4 ps in lp-closure-1
