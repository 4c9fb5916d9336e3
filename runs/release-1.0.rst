Release 1.0 (release-1.0)
=========================

Release 1.0 is commit 8002095. We built it once from a clean clone with an empty build
folder, after closure-3 had passed on commit 4e3c761::

    git clone <repository> release && cd release && git checkout 8002095
    make signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record
    signoff run -j 6 signoff/dtf_tile.toml --release --out build/signoff/dtf_tile_release
    signoff run -j 6 signoff/dtf_top.toml --release --out build/signoff/dtf_top_release

``make signoff`` exited with 0 after 133.5 minutes of wall time (8,011 s): the tile built and
signed off in 8 minutes, the top built to GDS in 16 more and signed off in 68, then 42 minutes
of own checks, gate-level runs and hand-off views. Each ``--release`` run started as soon as its
level's sign-off verdict was in, so the tile's ran beside the top's back end and the top's
beside the own checks, gate-level runs and hand-off views. A CI run of a later commit
(17 minutes) and a rebuild of the tile in the working build also shared the machine during
the top's back end and the start of its sign-off, so the wall time is not directly comparable
with closure-3's 125.7 minutes.

Verdicts
--------

::

    SIGNOFF PASS dtf_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dtf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

    signoff run -j 6 signoff/dtf_tile.toml --release --out build/signoff/dtf_tile_release
    SIGNOFF PASS dtf_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

    signoff run -j 6 signoff/dtf_top.toml --release --out build/signoff/dtf_top_release
    SIGNOFF PASS dtf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The release runs took 8 minutes (tile) and 77 minutes (top). Their ``record`` checks found
every figure listed in ``runs/signoff.csv`` and within 2% of it (18 items at the tile, 17 at
the top). ``--record`` left ``runs/signoff.csv`` unchanged, since every recorded figure of both
levels came out as in closure-3. The final DEFs and netlists of both levels are
byte-identical to closure-3's. The GDS files differ only in the header's time stamp, and a
layout comparison in klayout finds no difference at either level. Compared item by item, the
two runs' sign-off reports differ only in folder names, run times and the GDS checksums.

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

The top's figures rest on the SRAMs' typical-only timing views and on the specification's
SRAM power, so its SRAM paths, its power and its IR drop are estimates.

Own checks
----------

``make own-checks`` passed::

    drop_VDD       pass  tile 0.263% + top 1.368% = 1.631% at the workload's power, 2.039% at 1.25 times (at most 3.0%)
    drop_VSS       pass  tile 0.269% + top 1.262% = 1.531% at the workload's power, 1.914% at 1.25 times (at most 3.0%)
    setup          pass  jtag slow: WNS 29.4 ps, ... u_tile2/u_engine.g_unit[3].u_multiplier.partial_middle[0] ...
    hold           pass  jtag fast: WNS 0.8 ps, ... hit2_data[46] to u_core.table_write_data[174]$_DFF_P_/D
    vt_mix         pass  1729 of 16333 cells SLVT (10.6%, at most 32%)
    balance        pass  lengths 845 846 846 846, within 5% of the longest
    hops           pass  longest flop-to-flop hop 15.8 um, at most 40
    outline        pass  die 724.896 x 120.690 um, aspect 6.01:1 (6:1 within 3%), channels 11.88 and 11.88 um (at most 12)
    vt_mix         pass  4877 of 102151 cells SLVT (4.8%, at most 32%)
    bumps          pass  23 VDD and 22 VSS bumps, closest pair 50.00 um apart (at least 50), 0 pads off the die
    balance        pass  lengths 4172 4172 4172 4173, within 5% of the longest
    hops           pass  longest flop-to-flop hop 21.4 um, at most 40
    spares         pass  66 groups, 726 cells, 1.04% of 70000 planned (1% within a quarter), ...
    flat-timing: pass
    final-targets: pass

Flat timing of both levels still meets hold by only 0.8 ps at the fast corner, on the hit
inputs into the hit tables' write-data registers, where the top's own view reads +6.8 ps.

Gate-level runs
---------------

``make gatesim`` passed on the final netlists::

    gatesim tile_shift: pass in 1 s
    gatesim tile_reset: pass in 0 s
    gatesim tile_reset_rtl: pass in 0 s
    gatesim top_shift: pass in 357 s
    gatesim top_reset: pass in 1 s
    gatesim top_reset_rtl: pass in 1 s
    gatesim bist_ahb: pass in 3 s
    gatesim bist_tap_u_hit_table_L2b: pass in 5 s
    gatesim bist_tap_u_doublet_list_12: pass in 4 s
    gatesim bist_tap_u_neighbor_list_out: pass in 6 s

The shift run pushes a pattern through all 36 chains and checks each chain's length and
inversion. The BIST runs pass all 13 memories from AHB, and from the TAP name the injected
fault in one memory of each macro kind by its ID and address in ``BIST_STATUS``. The
four-state runs find no control output unknown after reset.

Hand-off
--------

``make handoff`` built the GDS, LEF, Liberty at three corners, netlist, SPEF and the SDC of
each mode and corner for both levels, the chain definitions and the TAP table, with a
manifest of 41 checksums. Its timing check passed all 16 sessions (two levels, four modes,
slow and fast), with the worst slacks listed in the integration notes (Hand-off constraints).
The pin maps written from the release DEFs by ``make handoff-pin-map`` are unchanged.

Not run or unmet
----------------

Nothing of ``make signoff`` was skipped and no check failed. ``signoff/pending`` is empty.
The own checks' bad-input cases are not part of ``make signoff``. They ran afterwards on
this build, from commit 014f566, whose design and flow files are those of the release
(``make checks-selftest gatesim-selftest handoff-selftest``, 8.5 minutes, exit 0). Every check
failed on its bad input, the hand-off check's new unclocked-register case (commit 32ec809)
among them, and no stage was rebuilt. Known weaknesses stay as listed in the README.
