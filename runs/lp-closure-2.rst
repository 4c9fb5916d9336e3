Sign-off of the power-recovered part with hold padded to 14 ps (lp-closure-2)
=============================================================================

Run lp-closure-1 passed sign-off at both levels but failed flat hold by 1.4 ps on the stream
inputs. The part's ECO stage now pads hold to 14 ps. The tile did not change, so its whole run of
lp-closure-1 (SIGNOFF PASS, 8.239 mW) stands and is the one the top counts. In the working build we
ran::

    make GRADE=lp THREADS=8 top-backend
    signoff run -j 6 signoff/dtf_top_lp.toml --record --out build/signoff/dtf_top_lp
    make GRADE=lp THREADS=4 gatesim handoff
    make GRADE=lp THREADS=4 own-checks

The flow reran every top stage, since the part's settings file is an input of each, and came out
byte-identical to lp-closure-1 up to the ECO. The ECO put in 3,836 cells where it had put in 1,243.

Verdicts
--------

::

    SIGNOFF PASS dtf_top_lp: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its power check counted each tile at the 8.239 mW of the tile's run: 136.69 mW against the goal of
137.0, the 3,836 ECO cells costing 0.07 mW more than lp-closure-1 (5,807 hold buffers, 0.231 mW,
where there were 3,214 at 0.167 mW). The bench passed 17 of 17 items and 24 of 24 on the
netlists, with ``test=dropped`` among them.

Own checks
----------

``make GRADE=lp own-checks`` passed::

    setup          pass  func slow: WNS 36.9 ps, TNS 0.0 ps, 0 endpoints missing, worst u_core.g_builder[0].u_doublet_builder.window[182]$_DFF_P_/QN to ...
    hold           pass  func fast: WNS 4.5 ps, TNS 0.0 ps, 0 endpoints missing, worst hit2_data[36] to u_core.table_write_data[164]$_DFF_P_/D
    clock_all      info  slow: 43665 flops, insertion 435.0 to 492.1 ps, skew 57.1 ps
    clock_all      info  fast: 43665 flops, insertion 253.0 to 294.8 ps, skew 41.8 ps
    drop_VDD       pass  tile 0.326% + top 1.363% = 1.689% at the workload's power, 2.111% at 1.25 times (at most 3.0%)
    drop_VSS       pass  tile 0.332% + top 1.260% = 1.592% at the workload's power, 1.990% at 1.25 times (at most 3.0%)
    final-targets: pass
    floorplan-compare: pass

Flat hold on the stream inputs went from -1.4 to +4.5 ps, and every mode passes at both corners
(shift setup +228.8 ps). The floorplan comparison found outline, pins, macro places and bump feed
points equal to those of release 1.0 at both levels. The final targets give SLVT 2.9% (tile) and
2.3% (top), chains of 845 to 846 and 4,173 to 4,174 flops, longest hops 17.8 and 21.4 um, and the
spare groups of 1.0 (14 and 66, unused). The gate-level runs passed on the final netlists: shift
through 4 and 36 chains, reset at 1.250 ns as applied with ``DROPPED``, BIST from AHB and from the
TAP naming a fault in each macro kind. The hand-off views were built and their timing check passed
all 16 sessions. The bad-input cases of ``make GRADE=lp checks-selftest`` were run on the outputs
of lp-closure-1 and each failed as it must.

Figures
-------

===========================  ===============  ===============  ===============  ===============
figure                       tile of 1.1      dtf_tile_lp      top of 1.1       dtf_top_lp
===========================  ===============  ===============  ===============  ===============
power, sign-off              8.919 mW         8.239 mW         143.38 mW        136.69 mW
goal                         --               8.3 mW           --               137.0 mW
setup slack, slow            +25.4 ps         +43.5 ps         +50.8 ps         +28.5 ps
hold slack, fast             +7.1 ps          +6.5 ps          +6.7 ps          +11.6 ps
flat timing, setup / hold    --               --               +29.4 / +0.6 ps  +36.9 / +4.5 ps
static IR drop, worst rail   0.27%            0.33%            1.37%            1.36%
IR drop summed, 1.25 x       --               --               2.04%            2.111%
start utilization            57.9%            58.9%            53.6% (centre)   53.8% (centre)
cells as placed              16,333           16,939           102,151          101,898
cell area (um2)              2,824.9          2,839.9          14,924.9         14,811.5
===========================  ===============  ===============  ===============  ===============

The power by class is that of lp-closure-1 but for the hold buffers. The top's own logic reads
20.63 mW against 21.86 mW in 1.1, and the tiles 8 x 0.680 = 5.44 mW less, so the engine is
6.69 mW (4.7%) under 1.1.

Design files and shared scripts
-------------------------------

The part's design files differ from the released ones only in the flow configuration and the
constraints they name::

    $ diff designs/dtf_tile.json designs/dtf_tile_lp.json
    47c47
    <     "config": "flow/tile/settings.tcl",
    ---
    >     "config": "flow/tile/settings_lp.tcl",
    49c49
    <       "constraints/tile/func.sdc"
    ---
    >       "constraints/tile_lp/func.sdc"
    $ diff build/eco1/design.json designs/dtf_top_lp.json      # dtf_top_eco1's, written by make
    113c113
    <     "config": "flow/top/settings.tcl",
    ---
    >     "config": "flow/top/settings_lp.tcl",
    115c115
    <       "constraints/top/func.sdc"
    ---
    >       "constraints/top_lp/func.sdc"

The part changed scripts that the released grades share: the clock-tree steps of both levels take
their cells and options from the settings where a part sets them, the placement, tree, route and
ECO steps source ``flow/common/power_test.tcl`` (which does nothing unless a part names a workload),
the ECO's hold margin comes from the settings with 8 ps by default, and synthesis takes its new
options only when make passes them. A clean clone of commit 16e2dbc, with an empty build folder,
rebuilt release 1.0 (both levels), the ECO of 1.1 and the 900 MHz grade (both levels), and after
the ECO change a pull to 2b6279c reran the ECO stages of the 1.0 top and the 900 MHz top. Every
compared file has the sha256 of the build it was compared with (first 16 digits):

==================================  ==================  ==================================
file                                sha256              compared with
==================================  ==================  ==================================
``tile/final/dtf_tile.def``         1404eb5ea7bc0e1c    sums recorded for 1e09ede
``tile/final/dtf_tile.v``           887787acabc8240f    sums recorded for 1e09ede
``top/eco/dtf_top.def``             a2177537a22e9f09    the 1.0 build of the working tree
``top/final/dtf_top.def``           06508e614c437fc2    sums recorded for 1e09ede
``top/final/dtf_top.v``             192a00baceaca00e    sums recorded for 1e09ede
``eco1/final/dtf_top.def``          6c038b83b291a0c3    the 1.1 build of the working tree
``eco1/final/dtf_top.v``            ed09214c4da67045    the 1.1 build of the working tree
``tile_900/final/dtf_tile.def``     3da529fb4e42c677    release-2.0's build
``tile_900/final/dtf_tile.v``       28ec78910cf42f30    release-2.0's build
``top_900/eco/dtf_top.def``         b48394202d0e87b8    release-2.0's build
``top_900/final/dtf_top.def``       d4fe3cf80ef77a4f    release-2.0's build
``top_900/final/dtf_top.v``         3d6d52dda3b0f11e    release-2.0's build
==================================  ==================  ==================================

CI
--

``.ci/run`` on a clean clone of 2b6279c with an empty ``HOME`` passed 13 of 13 stages in 1,485 s, while this run's sign-off, gate-level runs and hand-off shared the machine. A first clean-clone run of
71936ae failed its two new bench stages in a second: three bench stages side by side each remade
the patched sources of 1.1. CI now makes them once before the stages, and runs the flows of the
900 MHz grade and of the part as two chains beside the released grade's.

Not run or open
---------------

* This is not a release run: the build is the working one, and the tile's run is that of
  lp-closure-1. One ``make signoff-lp`` from a clean clone and ``signoff run --release`` at both
  levels are still to be run.
* The gate-level and hand-off bad-input cases (``make GRADE=lp gatesim-selftest
  handoff-selftest``) were not run for the part.
* The part meets its goals with 0.061 mW a tile and 0.31 mW at the engine to spare.
