Release 2.0, the 900 MHz grade (release-2.0)
=============================================

The grade took two clean clones, each with an empty build folder. The first, of commit 0fa4e2a
(run release-2.0a), ran the whole chain as one command::

    git clone <repository> release && cd release      # at 0fa4e2a
    make signoff-900 THREADS=4 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record

It built the released layouts of 1.0 beside the grade's flow (the floorplan comparison reads
them), built ``dtf_tile_900`` to GDS and signed it off, then built ``dtf_top_900`` on the tile's
views and signed it off, in 96 minutes (5,746 s). The tile passed. The top failed two audits of
its constraints::

    SIGNOFF PASS dtf_tile_900: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL dtf_top_900 (not signed off): 23 passed; failed: constrained, exceptions;
      open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, faults, record

      fail paths: 2 of 28 exceptions match no path in any mode: set_false_path at
        constraints/top_900/scan_hops.sdc:11, set_false_path at constraints/top_900/scan_hops.sdc:12
      fail crossings/func: clk to hclk: no bound on the paths to u_ahb.ahb_hrdata[7]$_DFFE_PP_/SI,
        u_ahb.u_sync.stage1[0]$_DFF_P_/SI; hclk to clk: no bound on the paths to
        u_core.u_ca_linker.slot[58]$_DFFE_PP_/SI

The grade's constraints had declared the scan hops between ``clk`` and ``hclk`` false outside
shift, and the crossing check takes only a ``set_max_delay`` as a crossing's bound. Commit 3e094e1
bounds each hop by one core period from its lockup latch, as the other crossings are bounded.
That changes what the tree stage's repair sees, so the top comes out as a different layout, and
its whole sign-off had to run again. The last step of the first run, the grade's own checks,
gate-level runs and hand-off views, did not exist at 0fa4e2a, and the command stopped before it.

The second clone, of commit 3e094e1 (run release-2.0), rebuilt the grade and signed it off one
make call a stage::

    git clone <repository> release && cd release      # at 3e094e1
    make GRADE=900 tile-backend top-backend THREADS=4
    make GRADE=900 tile-signoff SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record
    make GRADE=900 top-signoff SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record
    make GRADE=900 grade-after-signoff THREADS=4
    make GRADE=900 standin-900 THREADS=4
    signoff run -j 4 signoff/dtf_tile_900.toml --release --out build/signoff/dtf_tile_900_release

The tile's final DEF and netlist of the second clone are byte-identical to the first clone's. The
top's sign-off ran beside the tile's, and its ``levels`` check read the tile's finished report.

Verdicts
--------

::

    SIGNOFF PASS dtf_tile_900: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN dtf_top_900 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, faults, record

    signoff run -j 4 signoff/dtf_tile_900.toml --release
    SIGNOFF PASS dtf_tile_900: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The open checks of the top are the listed miss of ``signoff/pending``: ``test=dropped`` fails 2 of
its 362 checks at 900 MHz, because the bench's flag-timing sweep relies on ``hclk`` being exactly
half of ``clk`` (``doc/verification.rst``, Revision 2.0). Coverage and mutants stop on that run,
and the gate-level bench fails it on both netlists. ``signoff run --release`` allows no open
item, so the top cannot pass it while that row stands. It was started on the first clone's top
with the corrected constraints and stopped after 12 minutes, once that layout had been replaced.
By then it had failed bench, coverage and mutants, as expected, and passed the other checks that
it had reached. It was not run on the second clone's top, for lack of time.

With ``--record`` the sign-off runs wrote the grade's rows of ``runs/signoff.csv``.

The 800 MHz grade rebuilds
--------------------------

The first clone's final DEFs and netlists of ``dtf_tile`` and ``dtf_top`` (release 1.0) and of the
ECO of revision 1.1 (``make eco1-backend`` in the same clone) are byte-identical to those built from
commit 1e09ede, the last commit before the grade (``cmp`` on each):

==============================  ================
file                            sha256 (first 16)
==============================  ================
``tile/final/dtf_tile.def``     1404eb5ea7bc0e1c
``tile/final/dtf_tile.v``       887787acabc8240f
``top/final/dtf_top.def``       06508e614c437fc2
``top/final/dtf_top.v``         192a00baceaca00e
``eco1/final/dtf_top.def``      6c038b83b291a0c3
``eco1/final/dtf_top.v``        ed09214c4da67045
==============================  ================

Figures
-------

From the sign-off runs of the second clone, beside those of 1.1 (release-1.1). Slack is the worst over
all modes, setup at the slow corner and hold at the fast one.

===========================  ===============  ===================  ==============  ==================
figure                       dtf_tile         dtf_tile_900         dtf_top_eco1    dtf_top_900
===========================  ===============  ===================  ==============  ==================
clk period                   1.25 ns          1.111 ns             1.25 ns         1.111 ns
setup slack, slow            +25.4 ps         +20.8 ps             +50.8 ps        +38.3 ps
hold slack, fast             +7.1 ps          +8.7 ps              +6.7 ps         +6.8 ps
setup slack, shift / bist    --               +337.5 / +20.8 ps    --              +298.2 / +52.4 ps
cells at synthesis           14,666           15,116               68,884          70,776
cells as placed              16,333           17,073               102,151         98,195
cell area (um2)              2,824.9          2,902.5              14,924.9        14,878.0
SLVT / LVT / RVT, final      10.6% / -- / --  9.6 / 20.3 / 70.2%   4.8% / -- / --  7.1 / 14.4 / 78.5%
SLVT / LVT / RVT, placement  --               10.9 / 19.6 / 69.6%  --              9.9 / 17.6 / 72.6%
start utilization            57.9%            58.96%               53.6%           53.5%
power at the workload        8.92 mW          10.30 mW             143.4 mW        164.0 mW
static IR drop, VDD / VSS    0.26 / 0.27%     0.28 / 0.31%         1.37 / 1.26%    1.53 / 1.42%
drop summed at 1.25 x power  --               --                   2.04 / 1.91%    2.266 / 2.154%
clock latency / skew         --               178 / 12 ps          --              392 / 30 ps
clock slew, top              --               --                   35.4 ps         30.7 ps
chains                       845-846          845-846              4172-4173       4173-4174
longest hop                  15.8 um          15.1 um              21.4 um         24.7 um
spare groups                 14               14                   66              66
===========================  ===============  ===================  ==============  ==================

The SRAMs count at the grade's power (the specification's figures scaled by 900/800), and the
top's power holds the eight tiles at their own workload power. The grade's hold buffers are not
counted apart; the placed cell count holds them.

Own checks, gate-level runs and hand-off
----------------------------------------

The grade's own checks, gate-level runs and hand-off views on the second clone's layouts. The
gate-level runs and the hand-off ran beside the top's sign-off (``make GRADE=900 gatesim
handoff``). The own checks ran once the top's parasitics existed, with the floorplan comparison
pointed at the first clone's layouts of 1.0, which are byte-identical to the released ones, and
the summed drop once its report was written.

=====================================  ==================================================
check                                  result
=====================================  ==================================================
flat timing, every mode                pass, +5.8 ps setup (inside tile 4), +6.8 ps hold;
                                       paths into the tiles +99.2 ps (tile 0) and more
clk insertion across levels, slow      364.3 to 410.4 ps, skew 46.1 ps
IR drop summed at 1.25 x power         pass, 2.266% VDD, 2.154% VSS (at most 3%)
floorplan, SLVT, chains, hops, spares  pass at both levels
pins, macros, outline, bumps           pass against the final DEFs of 1.0
gate-level runs                        pass: shift through the tile's 4 chains and the
                                       engine's 36, four-state reset with DROPPED on
                                       netlist and RTL, BIST from AHB and from the TAP
                                       with a fault named in each SRAM kind
hand-off views and their timing check  pass: 41 files, 16 sessions, worst setup +19.9 ps
                                       (tile) and +36.3 ps (top), hold +7.8 ps
stand-in bench, coverage, mutants      11 of 11 runs, 98.2% lines, 94.7% branches,
                                       29 of 30 and 19 of 20 mutants (at 80fbe86)
=====================================  ==================================================

What failed or went unchecked
-----------------------------

* The top's ``constrained`` and ``exceptions`` checks failed in the first clone's run, as above.
  The second clone ran the grade stage by stage, not as one ``make signoff-900``.
* The top's ``--release`` run was not run to its end on the final layout.
* ``test=dropped`` is a listed miss, and with it the top's coverage and mutant checks and two
  netlist runs. The stand-in (all other runs) does not exercise the drop flag.
* The shift and reset benches of the gate-level runs have fixed clocks, and only the BIST runs use
  the grade's period. All gate-level runs are zero-delay.
* The floorplan comparison reads pins and macros as DEF text. A tile has no macros, so that line
  of the tile's comparison is empty.
