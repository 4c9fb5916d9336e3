Release 2.0, the 900 MHz grade (release-2.0)
=============================================

The release run is one ``make signoff-900`` on a clean clone of commit 99a1435 with an empty build
folder, as one command, followed by ``signoff run --release`` at both grade levels on the same
build::

    git clone <repository> release && cd release      # at 99a1435
    make signoff-900 THREADS=4 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record
    signoff run -j 4 signoff/dtf_tile_900.toml --release --out build/signoff/dtf_tile_900_release
    signoff run -j 6 signoff/dtf_top_900.toml --release --out build/signoff/dtf_top_900_release

The make built the released layouts of 1.0 beside the grade's flow (the floorplan comparison
reads them), built ``dtf_tile_900`` to GDS and signed it off, built ``dtf_top_900`` on the tile's
views to GDS and signed it off, and then ran the grade's own checks, gate-level runs and hand-off
views. The tile's release run started once the tile's sign-off had passed, beside the top's flow.
The command took 146 minutes (8,781 s) and exited 0. The top's release run
started beside the make command's own sign-off of the top, on the same final layout.

Verdicts
--------

::

    SIGNOFF PASS dtf_tile_900: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dtf_top_900: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

    signoff run -j 4 signoff/dtf_tile_900.toml --release
    SIGNOFF PASS dtf_tile_900: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

    signoff run -j 6 signoff/dtf_top_900.toml --release
    SIGNOFF PASS dtf_top_900: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``signoff/pending`` is empty. With ``--record`` the two sign-off runs wrote the grade's rows of
``runs/signoff.csv``.

What changed since the earlier clones
-------------------------------------

Two clean clones had built the grade before. The first, of commit 0fa4e2a (run release-2.0a), ran
``make signoff-900`` whole in 96 minutes. The tile passed, and the top failed the crossing and
exception audits, because its constraints declared the scan hops between ``clk`` and ``hclk``
false where the crossing check wants a bound. The second, of commit 3e094e1 (run release-2.0b),
rebuilt the grade stage by stage with the hops bounded by one core period. Its tile passed
sign-off and ``--release``, and its top was open only on ``test=dropped``, whose flag-timing sweep
held only when ``hclk`` is exactly half of ``clk``. Coverage, mutants and the two netlist runs of
that test stood in ``signoff/pending`` with it.

Since then:

* The sweep of ``test=dropped`` starts every probe at one phase of ``clk`` against ``hclk``, read
  from the two clock ports (``eco/bench.patch``, run sweep-1). It passes at 1.25, 1.112 and 1.3 ns
  and fails on a copy of the RTL whose flag is one cycle late, at both grades' clocks. The pending
  rows of that cause are gone.
* The specification, the integration notes and the hand-off SDC say that the grade bounds the
  scan hops by one core period from the lockup latch, with hold unchecked, outside shift.
* The summed drop check fails on reports of two grades (by design name and ``clk`` period), with
  two new bad-input cases.
* The grade's four-state reset runs use the grade's ``clk`` (1.111 ns, 1.112 ns as applied on the
  1 ps grid), from copies of the reset benches made in the build folder.
* Flat timing's worst path inside tile 4 (+5.8 ps, against the tile's own +20.8 ps) was traced to
  the flat check's timer, which slows gates with tied inputs, and not to a kinder block context
  (run g900-flat). The tile's constraints stayed as they were.

None of this touches the layout flow, so the grade's final DEFs and netlists of both levels are
byte-identical to those of release-2.0b (``cmp``).

The 800 MHz grade
-----------------

The rerun of 1.1's bench with the corrected sweep is in run sweep-1: bench 17 of 17 items,
98.3% of lines, 94.8% of branches, 30 of 30 mutants and 19 of 20 control mutants on the RTL, and
24 of 24 items of the bench on the synthesized and final netlists of 1.1, the figures of
release-1.1. No flow script, constraint or setting of the 800 MHz grade changed since run
release-2.0b compared its rebuild, which found 1.0 and 1.1 byte-identical to commit 1e09ede. The
changes shared with it are the bench patch of 1.1 (which no synthesis or layout reads), the
hand-off SDC's headings, the summed drop check and the gate-level reset benches. This clone
rebuilt 1.0's layouts for the floorplan comparison, and their final DEFs and netlists have the
sha256 sums recorded for 1e09ede (``tile/final/dtf_tile.def`` 1404eb5ea7bc0e1c,
``tile/final/dtf_tile.v`` 887787acabc8240f, ``top/final/dtf_top.def`` 06508e614c437fc2,
``top/final/dtf_top.v`` 192a00baceaca00e, first 16 digits). 1.1's ECO was not rebuilt here.

Figures
-------

From the sign-off runs of this release run, beside those of 1.1 (release-1.1). Slack is the worst over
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
lines / branches covered     100 / 100%       100 / 100%           98.3 / 94.8%    98.3 / 94.8%
mutants / control mutants    28/30, 20/20     28/30, 20/20         30/30, 19/20    30/30, 19/20
===========================  ===============  ===================  ==============  ==================

The SRAMs count at the grade's power (the specification's figures scaled by 900/800), and the
top's power holds the eight tiles at their own workload power. The grade's hold buffers are not
counted apart; the placed cell count holds them.

Own checks, gate-level runs and hand-off
----------------------------------------

The grade's own checks, gate-level runs and hand-off views, from the same make command
(``make GRADE=900 grade-after-signoff``), with the floorplan comparison against the 1.0 layouts that
the command built beside the grade.

=====================================  ==================================================
check                                  result
=====================================  ==================================================
flat timing, every mode                pass, +5.8 ps setup (inside tile 4, see g900-flat),
                                       +6.8 ps hold (top, BIST into an SRAM port)
clk insertion across levels, slow      364.3 to 410.4 ps, skew 46.1 ps
IR drop summed at 1.25 x power         pass, 2.266% VDD, 2.154% VSS (at most 3%), both
                                       reports of the 900 MHz grade at 1.111 ns
floorplan, SLVT, chains, hops, spares  pass at both levels
pins, macros, outline, bumps           pass against the final DEFs of 1.0
gate-level runs                        pass: shift through the tile's 4 chains and the
                                       engine's 36, four-state reset at 1.111 ns (1.112 ns
                                       as applied) with DROPPED on netlist and RTL, BIST
                                       from AHB and from the TAP with a fault named in
                                       each SRAM kind
hand-off views and their timing check  pass: 41 views and a manifest, 16 sessions, worst
                                       setup +19.9 ps (tile) and +36.3 ps (top), hold
                                       +7.8 ps; the grade's scan hop lines under their own
                                       heading in the top's func, bist and jtag SDC
=====================================  ==================================================

Sign-off's own gate-level check ran the bench's twelve runs on the synthesized and final netlists
of the top, ``test=dropped`` with the corrected sweep among them (24 of 24 items).

What failed or went unchecked
-----------------------------

* Nothing failed in the make command or the release runs.
* The run is of commit 99a1435. The commits after it add these records and move the drop-flag
  sweep into the grade's bench stage of CI (the sweep stage had raced the bench stages on the
  patched sources). Neither touches a target that ``make signoff-900`` runs, and the final commit
  was not rebuilt in a clean clone of its own.
* The top's release run ran beside the make command's own sign-off of the top, against the
  machine notes' advice of one sign-off at a time. Memory peaked at 43 GB of 47 GB, with 21 MB
  of swap in use.
* 1.1's ECO was not rebuilt in this clone. Its inputs did not change since run release-2.0b
  found it byte-identical.
* The gate-level runs are zero-delay. The shift runs use 100 MHz, as both grades specify.
* Flat timing's +5.8 ps rests on the flat check's timer modelling tied gate inputs as switching
  together. Sign-off's timer does not model that, and reads the same path at +121 ps (g900-flat).
* The drop-flag sweep meets the synchronizer at one phase per clock ratio. Three ratios are run.
* The floorplan comparison reads pins and macros as DEF text. A tile has no macros, so that line
  of the tile's comparison is empty.
