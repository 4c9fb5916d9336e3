Release 1.1 (release-1.1)
=========================

Release 1.1 is built from commit c9e5ae8. We cloned that commit into a new folder, with an
empty build folder, and ran::

    git clone <repository> release && cd release      # at c9e5ae8
    make signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record
    signoff run -j 6 signoff/dtf_tile.toml --release --out build/signoff/dtf_tile_release
    signoff run -j 6 signoff/dtf_top.toml --release --out build/signoff/dtf_top_release
    signoff run -j 6 signoff/dtf_top_eco1.toml --release --out build/signoff/dtf_top_eco1_release

``make signoff`` rebuilt the tile and the top of release 1.0 to GDS, signed off ``dtf_tile`` and
``dtf_top``, ran the metal-only ECO of revision 1.1 on the rebuilt top, signed off
``dtf_top_eco1``, and then ran the own checks, the gate-level runs and the hand-off views of 1.1
(``make eco1-after-signoff``). Each ``--release`` run started as soon as its configuration's
verdict was in, so the tile's ran beside the top's back end and sign-off, the top's beside the
ECO and the sign-off of 1.1, and that of 1.1 beside the own checks, gate-level runs and hand-off
views.

Verdicts
--------

::

    SIGNOFF PASS dtf_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dtf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS dtf_top_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

    signoff run -j 6 signoff/dtf_tile.toml --release --out build/signoff/dtf_tile_release
    SIGNOFF PASS dtf_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

    signoff run -j 6 signoff/dtf_top.toml --release --out build/signoff/dtf_top_release
    SIGNOFF PASS dtf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

    signoff run -j 6 signoff/dtf_top_eco1.toml --release --out build/signoff/dtf_top_eco1_release
    SIGNOFF PASS dtf_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults

With ``--record`` the runs of ``make signoff`` wrote their figures to ``runs/signoff.csv``. The
figures of ``dtf_tile`` and ``dtf_top`` came out as recorded for release 1.0; of
``dtf_top_eco1`` only ``power_mw`` changed, from the 72.031 mW that the first run of eco-1 had
recorded without the tiles to 143.384 mW. The ``record`` checks of the three ``--release`` runs
compared every figure with that file (18 items at the tile, 17 at the top, 17 at 1.1).

Run time
--------

``make signoff`` started at 18:10 and its sign-off verdicts came at 18:18 (tile), 19:47 (top,
the back end to GDS done at 18:36) and 21:07 (1.1, the ECO to GDS done at 19:51); the own
checks, gate-level runs and hand-off views of 1.1 followed, and the command exited with 0 at
21:56, after 226 minutes of wall time (13,579 s). The ``--release`` runs took 18 minutes (tile,
18:19 to 18:37), 81 minutes (top, 19:50 to 21:11) and 83 minutes (1.1, 21:09 to 22:32). From
19:50 to 22:32 two whole sign-off runs shared the machine (15 cores, 47 GB), so these times are
longer than those of one run alone.

Release 1.0 rebuilds
--------------------

The rebuilt final DEFs and netlists of the tile and the top are byte-identical to those of the
release run of 1.0 (release-1.0), compared with ``cmp``, and so are the ECO's routed DEF, its
final DEF and netlist and its list of changed nets against those of run eco-1. The figures of
``dtf_tile`` and ``dtf_top`` in ``runs/signoff.csv`` are unchanged. The top's mutant and
coverage figures differ from release-1.0's (30 of 30 and 19 of 20 against 29 of 30 and 16 of 20;
98.2% lines and 94.7% branches against 97.9% and 94.1%), because the bench has gained the
reset check and the per-tile register crossings since (``doc/verification.rst``); the design
and its layout are those of 1.0.

Frozen figures of 1.1
---------------------

From the ``frozen`` and ``goals`` checks of ``dtf_top_eco1``, against the final DEF of the
rebuilt 1.0 top:

===============================  ==============================================================
figure                           release-1.1
===============================  ==============================================================
cells added                      0 (goal: at most 0)
cells removed                    0 (goal: at most 0)
cells moved                      0 (goal: at most 0)
cells resized                    0 (goal: at most 0)
nets rerouted                    167 (65 new, 102 of 1.0), reported, no bound
base layers                      0 changes
placement, ports, pins           0 changes each
pin order, outline               0 changes each
clock tree                       0 changes outside the six spare flops that ``[frozen]`` lists
                                 as exceptions, which take the ``clk`` leaf nets
M7, M8, M9, V6, V7, V8           0 changes each
masks changed                    M1 to M6 and V1 to V5 (M6 only by the pads of two new V5 cuts)
===============================  ==============================================================

Spares
------

The stage placed 64 gates and flops and one repeater in spare cells (``eco: 64 gates and
flops, 1 repeaters``), the same cells as in run eco-1:

=========  ======  =====  ======
kind       in use  left   groups
=========  ======  =====  ======
aoi22      3       63     66
buf        1       65     66
flop       6       60     66
inv        2       130    132
nand2      29      103    132
nor2       24      108    132
all        65      661    726
=========  ======  =====  ======

The tile's 14 groups (154 cells) are unused. The six spare flops of 1.1 are clocked from
``clk`` leaf nets and are on no scan chain (Integration notes, Scan).

New paths
---------

Slack of the change's stages from ``flow/eco1/finish.tcl`` on the router's extraction, leading
mode, against the budgets of the specification (Revision 1.1, Stage budgets):

=======  ===============  ==============  ===========
stage    setup, slow      hold, fast      budget
=======  ===============  ==============  ===========
local    +112.1 ps        +30.4 ps        +50 ps
flag     +469.6 ps        +80.1 ps        +150 ps
clear    +701.5 ps        +103.8 ps       +100 ps
read     +430.5 ps        +63.9 ps        +100 ps
IDCODE   +19,259.5 ps     +55.9 ps        --
=======  ===============  ==============  ===========

The top's worst slack in the stage's own timing is +33.1 ps setup (func and jtag), +43.3 ps
(bist), +167.6 ps (shift) and +7.9 ps hold, as for 1.0 within 0.6 ps.

Figures
-------

=================================  ==========================  ==========================  ==========================
figure                             dtf_tile                    dtf_top (1.0)               dtf_top_eco1 (1.1)
=================================  ==========================  ==========================  ==========================
cells at synthesis (logic)         14,661                      71,779                      68,789 (patched RTL)
cells as placed                    16,333                      102,151                     102,151
die area                           4,857.4 um2 (goal 4,860)    87,487.7 um2 (goal 87,500)  87,487.7 um2
setup, slow, worst mode            +25.4 ps                    +51.6 ps                    +50.8 ps
hold, fast, worst mode             +7.1 ps                     +6.8 ps                     +6.7 ps
clock slew, typical                27.6 ps                     35.4 ps                     35.4 ps
power at the workload              8.92 mW                     143.4 mW                    143.4 mW
IR drop, VDD / VSS                 0.263% / 0.269% (0.4%)      1.368% / 1.262% (2.0%)      1.368% / 1.262% (2.0%)
DRC, judged rules                  0                           0                           0
mutants, all / control             28 of 30 / 20 of 20         30 of 30 / 19 of 20         30 of 30 / 19 of 20
coverage, lines / branches         100% / 100%                 98.2% / 94.7%               98.3% / 94.8%
bench on netlists                  6 of 6                      22 of 22                    24 of 24
wire length                        68,533 um                   806,503 um                  808,337 um
=================================  ==========================  ==========================  ==========================

The cells at synthesis of 1.1 are those of the patched RTL synthesized on its own (the
configuration's ``files.synth``); the layout of 1.1 has the cells of 1.0.

Own checks, gate-level runs and hand-off of 1.1
-----------------------------------------------

``make eco1-after-signoff``, in the same command, passed::

    setup          pass  func slow: WNS 29.4 ps, TNS 0.0 ps, 0 endpoints missing
    hold           pass  func fast: WNS 0.6 ps, TNS 0.0 ps, 0 endpoints missing, worst hit2_data[46] to u_core.table_write_data[174]$_DFF_P_/D
    flat-timing: pass
    drop_VDD       pass  tile 0.263% + top 1.368% = 1.631% at the workload's power, 2.039% at 1.25 times (at most 3.0%)
    drop_VSS       pass  tile 0.269% + top 1.262% = 1.531% at the workload's power, 1.914% at 1.25 times (at most 3.0%)
    spares         pass  66 groups, 726 cells, ... 65 cells in use by the change, inputs of the others tied
    final-targets: pass
    gatesim top_shift: pass in 372 s
    gatesim top_reset: pass in 2 s
    gatesim top_reset_rtl: pass in 0 s
    gatesim bist_ahb: pass in 4 s
    gatesim bist_tap_u_hit_table_L2b: pass in 6 s
    gatesim bist_tap_u_doublet_list_12: pass in 7 s
    gatesim bist_tap_u_neighbor_list_out: pass in 7 s
    handoff-check: pass

The shift ran through all 36 chains of the 1.1 netlist, the four-state reset run watched the
``DROPPED`` flag among the control outputs, and the BIST runs named a fault in each of the three
SRAM kinds from the TAP. The hand-off views of 1.1 (the top's from the ECO database, the tile's
of 1.0) were written, and their timing check passed in all 16 sessions (two levels, four modes,
two corners). The flat hold figure of +0.6 ps reads from a reference that counts the
tile registers; from the top's reference the path reads about 10 ps more (Verification plan,
Own checks).

What failed or went unchecked
-----------------------------

* Nothing failed in these runs.
* The 1.0 own checks, gate-level runs and hand-off views (``make own-checks gatesim handoff``)
  are not part of ``make signoff`` any more and were not run here; the rebuilt 1.0 netlists and
  DEFs are byte-identical to release-1.0's, where they passed.
* The ``drc`` check ran its deck on 190 of the die's 949 windows at the top and on 36 of 60 at
  the tile, as sign-off draws them; 190,741 markers at 1.1 (190,734 at 1.0) lie in the 17 rules
  that stock blocks break too, and are not judged.
* The SRAMs have typical-only timing views and no layout: their paths, their power and the IR
  drop are estimates, and LVS takes them as their LEF pins.
* The ``rtl`` check rests 38 of 52,041 compare points of 1.1 (34 of 52,023 at 1.0) on 20,000
  random cycles, not on a proof.
* The top's control mutant 96 survives at 1.0 and 1.1, and mutant 21 is set aside
  (Verification plan, Mutants).
* The bench of 1.1 measures the flag's two-cycle latency only for the hit and strip groups
  (Verification plan, Revision 1.1).
* Two whole sign-off runs shared the machine at a time, which the machine notes advise
  against; neither ran short of memory.

Later correction
----------------

The flag-timing sweep of ``test=dropped`` has since been corrected so that every probe starts at
one phase of ``clk`` against ``hclk`` (run sweep-1). The runs above used the sweep as it was. Rerun
on the RTL of 1.1 at 800 MHz with the corrected bench, the bench passed 17 of 17 items, coverage
read 98.3% of lines and 94.8% of branches, and 30 of 30 mutants and 19 of 20 control mutants were
caught, the figures of this release.
