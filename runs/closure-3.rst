Closure from a clean clone (closure-3)
======================================

We ran the whole sign-off chain as one command on a clean clone of commit 4e3c761, with an
empty build folder::

    git clone <repository> closure3 && cd closure3
    make signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record

``THREADS`` pins the flow's threads, since routing follows it, and ``SIGNOFF_JOBS`` only sets how
many of sign-off's checks run side by side. ``--record`` renewed ``runs/signoff.csv``, whose
rows were committed from this run, because the figures had moved since top-signoff-2 (power by
10%). ``signoff run --release`` cannot record, so the release runs came afterwards on the same
build, each with an ``--out`` of its own.

Earlier attempts
----------------

The first clean-clone run (closure-1, commit 9646e49) passed the tile and failed two checks of
the top, both fixed at their cause in ``runs/top-route-5.rst``::

    FAIL  crossings    11 of 12 items passed
          fail synchroniser/u_ahb.core_req: ... stage 1 of 2 (u_regs.u_sync.stage1[0]) ...
          feeds scan_lockup_4105_3, u_regs.u_sync.stage2[0]
    FAIL  electrical   21 of 25 items passed
          fail slew/func/SS: 1 pins over; worst _076876_/A 0.3365 ns (at most 0.32)

It was stopped before its verdict. A second run (closure-2, commit 4e3c761) was ended during
the top's sign-off by a kill that was meant for the first run and matched its command line as
well, so closure-3 started again from an empty folder. An earlier exploratory sign-off of the
top in the working build (before the spares) was ended by the kernel's out-of-memory killer,
while several helpers' flows ran beside it, and gave no verdict. A swap file was then added to
the machine.

Verdicts
--------

::

    SIGNOFF PASS dtf_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dtf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

    signoff run -j 4 signoff/dtf_tile.toml --release --out build/signoff/dtf_tile_release
    SIGNOFF PASS dtf_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

    signoff run -j 6 signoff/dtf_top.toml --release --out build/signoff/dtf_top_release
    SIGNOFF PASS dtf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The tile's sign-off took about 6 minutes and the top's 66 minutes with eight jobs, of which
routing (55 minutes) and the timing group (66 minutes) were the longest.

Figures
-------

=================================  ==========================  ==========================
figure                             dtf_tile                    dtf_top
=================================  ==========================  ==========================
cells at synthesis (logic)         14,661                      71,779
cells as placed                    16,333                      102,151
die area                           4,857.4 um2 (goal 4,860)    87,487.7 um2 (goal 87,500)
setup, slow, worst mode            +25.4 ps                    +51.6 ps
hold, fast, worst mode             +7.1 ps                     +6.8 ps
clock slew, typical                27.6 ps                     35.4 ps
power at the workload              8.92 mW                     143.4 mW
IR drop, VDD / VSS                 0.263% / 0.269% (0.4%)      1.368% / 1.262% (2.0%)
mutants, all / control             28 of 30 / 20 of 20         29 of 30 / 16 of 20
coverage, lines / branches         100% / 100%                 97.9% / 94.1%
bench on netlists                  6 of 6                      22 of 22
=================================  ==========================  ==========================

The top's worst drop lies at ``u_hit_table_L0b`` (351.1, 19.4) on VDD and at ``u_hit_table_L2b``
on VSS, both between the hit tables, where the mesh estimate put it too (1.35% and 1.39%). Its
power counts each tile at the 8.92 mW of the tile's full-rate run and each SRAM at its Liberty
power plus the specification's figure, 121.5 mW of macro power in all.

Own checks
----------

``make own-checks`` passed::

    drop_VDD       pass  tile 0.263% + top 1.368% = 1.631% at the workload's power, 2.039% at 1.25 times (at most 3.0%)
    drop_VSS       pass  tile 0.269% + top 1.262% = 1.531% at the workload's power, 1.914% at 1.25 times (at most 3.0%)
    setup          pass  func slow: WNS 29.4 ps, ... u_tile2/u_engine.g_unit[3].u_multiplier.partial_middle[0] ...
    hold           pass  func fast: WNS 0.8 ps, ... hit2_data[46] to u_core.table_write_data[174]$_DFF_P_/D
    clock_all      info  slow: 43659 flops, insertion 409.4 to 473.4 ps, skew 64.0 ps
    bumps          pass  23 VDD and 22 VSS bumps, closest pair 50.00 um apart (at least 50), 0 pads off the die
    spares         pass  66 groups, 726 cells, 1.04% of 70000 planned (1% within a quarter), ...
    final-targets: pass

Flat timing meets hold by only 0.8 ps on the hit inputs into the write-data registers, whose
enable was taken out after the freeze. The top's own view reads +6.8 ps there. Nothing fails,
but the margin is thin and stands in the README's weaknesses.

Gate-level runs
---------------

``make gatesim`` passed on the final netlists of both levels::

    gatesim tile_shift: pass in 1 s
    gatesim tile_reset: pass in 0 s
    gatesim top_shift: pass in 372 s
    gatesim top_reset: pass in 1 s
    gatesim bist_ahb: pass in 3 s
    gatesim bist_tap_u_hit_table_L2b: pass in 5 s
    gatesim bist_tap_u_doublet_list_12: pass in 4 s
    gatesim bist_tap_u_neighbor_list_out: pass in 4 s

The shift run pushes a pattern through all 36 chains (4,173 flops in the longest, 8,474 shift
cycles) and checks each chain's length and inversion. The BIST runs pass all 13 memories from
AHB, and from the TAP name the injected fault in one memory of each macro kind by its ID and
address in ``BIST_STATUS``. The reset runs find no control output unknown after reset.

Hand-off
--------

``make handoff`` built every view of both levels, but its timing check failed ``setup_check``
in every mode, on the spare flops' clock pins, which are tied off on purpose::

    setup_check  FAIL  Warning: There are 66 unclocked register/latch pins.   spare_00_flop_0/CLK ...
    handoff-check: FAIL
    make: *** [Makefile:159: signoff] Error 2

So the ``make signoff`` command itself ended with an error, after both sign-off verdicts, the
own checks and the gate-level runs had passed. The check now passes over a clock pin that a tie
cell drives and counts it, as the flow's stage check does (commit c0f0861). Run by hand with the
fixed script on closure-3's hand-off folder, all 16 sessions (two levels, four modes, slow and
fast) passed, with 14 tied spare flops in the tile and 66 at the top. The worst slacks are in
Integration notes (Hand-off constraints). No bad-input case yet shows that an unclocked register
without a tie still fails there.

The whole run took 125.7 minutes of wall time.

Not run
-------

The second clean-clone run at a release commit, which release 1.0 asks for, was not made. CI
was not run on this commit.
