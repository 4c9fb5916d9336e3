Revision 1.2, the mended 800 MHz part (release-1.2)
===================================================

The release run is ``make signoff-800`` on a clean clone of commit 6d60e3e with an empty build
folder and an empty ``HOME``, and ``signoff run --release`` at both levels (the make stopped at
one gate-level run, which passed when run again; see below)::

    git clone <repository> release && cd release      # at 6d60e3e
    make signoff-800 THREADS=4 SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record
    signoff run -j 4 signoff/dtf_tile.toml --release --out build/signoff/dtf_tile_release
    signoff run -j 6 signoff/dtf_top.toml --release --out build/signoff/dtf_top_release

The two ``--release`` runs were made in the working build of run r12-closure, beside the clone's
make. Every layout that the clone built is the same as the working build's: the DEF of every top
stage from the floorplan to the final one, and the final DEF and netlist of both levels, have the
same sha256, and the GDS of both levels differ only in the time stamps of their library and
structure records (``scripts/compare_gds.py``: 2,591,827 records of the tile's and 22,856,777 of
the top's equal; a copy of the tile's GDS with one bit of one coordinate flipped fails at that
record). The release runs therefore judged the layouts that the clone's command builds.

Commands and times
------------------

The clone's command started at 12:50 and built the tile to GDS by 12:52; the tile's sign-off
ended at 13:08, the top's GDS was written at 13:37 and its sign-off ended at 16:09, beside the
two release runs and the hand-off views below. ``make after-signoff`` then ran the own checks, the
gate-level runs and the hand-off views. The own checks passed (flat timing, summed drop 2.048% on
VDD and 1.917% on VSS at 1.25 times the workload's power, floorplan, scan and spares), the tile's
gate-level runs passed, and the top's scan shift run failed: the simulator was stopped by its
900 s time limit before it had printed a line (exit 124), beside the hand-off views' timing
sessions. The command therefore ended with exit 2 after 13,149 s, without its hand-off step.

The hand-off views had been started in the clone with ``make handoff THREADS=4`` at 15:52, while
the top's sign-off ran, and ended with ``handoff-check: pass`` (16 sessions) after 3,969 s. Once
the command had stopped, ``make gatesim THREADS=4`` in the clone, with only the hand-off check
beside it, passed every gate-level run in 796 s, the top's scan shift in 755 s:

::

    gatesim tile_shift: pass in 1 s
    gatesim tile_reset: pass in 0 s
    gatesim tile_reset_rtl: pass in 1 s
    gatesim top_shift: pass in 755 s
    gatesim top_reset: pass in 2 s
    gatesim top_reset_rtl: pass in 1 s
    gatesim bist_ahb: pass in 5 s
    gatesim bist_tap_u_hit_table_L2b: pass in 8 s
    gatesim bist_tap_u_doublet_list_12: pass in 7 s
    gatesim bist_tap_u_neighbor_list_out: pass in 8 s

So every step of ``make signoff-800`` passed in the clone, but not as one command: its top scan
shift run passed only on the second try, and the hand-off views were built by a separate make.
The scan shift run's 900 s limit leaves little room beside other work (622 s in run r12-closure,
755 s here); it is listed as a weakness.

Verdicts
--------

The clone's own sign-off runs, with ``--record``::

    SIGNOFF PASS dtf_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dtf_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

With ``--record`` they wrote the figures of ``runs/signoff.csv`` again, and the file came out
unchanged: the same figures as run r12-closure (setup of tile and top +25.4 and +20.7 ps, hold
+7.1 and +5.4 ps, power 8.9192 and 143.76 mW).

The release runs on the same layouts::

    signoff run -j 4 signoff/dtf_tile.toml --release
    SIGNOFF PASS dtf_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

    signoff run -j 6 signoff/dtf_top.toml --release
    SIGNOFF PASS dtf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's release run took 8,168 s beside the clone's flow and sign-off, and read the same figures
as run r12-closure: setup +20.7 ps, hold +5.4 ps, 143.76 mW, 70,125 synthesized cells. Its mutant
group left the two survivors that the README lists (the TAP status guard and the follower's
group-of-four term), 29 of 30 and 19 of 20 caught; the tile's left two of 30 (the seed buffer's
beat compare and one bit of the kink limit), as in release 1.0.

``signoff/pending`` holds one row, of the power-recovered part (``dtf_top_lp``), which neither
release run reads.

Not run or not judged
---------------------

* ``lock`` is not applicable in the clone, which has no locked copy beside it; the working
  build's release runs passed it (3 of 3).
* The 900 MHz grade and the power-recovered part were not built.
* ``make signoff-800`` did not pass as one command (above). No second whole run was made.
