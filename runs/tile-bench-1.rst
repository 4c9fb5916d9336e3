Tile bench as the tile's design bench (tile-bench-1)
====================================================

Until this run the tile's design bench was the top's bench, which reaches the tile only as
``dut.u_tile0``, and the tile's own bench stood in ``signoff/dtf_tile.toml`` as an extra bench. A
release counts the design bench alone, and with the top's bench the tile caught 22 of 30 mutants
(17 of 20 in control logic), under the bar of 26. The tile's power came from the top's workload
too, so it was averaged over the ramps and gaps of the top's crossings (7.29 mW) and never showed
a tile that fits at its full rate.

Fix
---

``designs/dtf_tile.json`` now names ``tile_unit_tb`` (``tests/tile/``) as the bench, with the
tile's RTL as the design and no instance path. The top's bench, the three SRAM models and the
extra bench left the tile's configuration, because the tile contains no SRAM. The bench has
three runs, all played from cases that ``model/gen_cases.py tile_unit`` writes from the reference
model, and every result beat is compared bit for bit:

* ``case=tile5`` and ``case=tile2`` write every register through both selects, put sums on the
  rounding edge, cross every clamp and cover each strip extrapolation, as before. Each now also
  resets the tile in mid-traffic twice (two seeds fitting, one waiting for a credit and one cut
  off after five beats, then both seed buffers full), with random valids on both input ports
  during each reset. The access after every reset comes in the first cycle that the tile takes,
  a seed header after a mid-traffic reset and a select and register write after the last one.
* ``test=workload,case=workload`` offers 300 seeds of 4x4 hits back to back, sends each header as
  soon as a credit returns, and requires every fit to follow the one before by exactly two
  cycles. It prints ``FIGURE tile_fits_per_crossing``, the fits of one 360-cycle slot, and the
  times of its first and last fit, which ``[power]`` takes as the window for the tile's power.
  Idle inputs hold their values in this run, as the top's drivers do.

The bench judges ``seed_credit`` and ``res_valid`` to be low from the second cycle of a reset,
and takes the result beats that arrive before a reset as the first of those expected. A run
takes 10 to 12 us of simulated time and the three together well under a second.

The first power run failed on the final netlist, although the RTL passed::

    error run: the workload test=workload,case=workload fails on the final netlist: BENCH FAIL
    at 70.625 ns: result beat 0 is cf314020c8fd, expected d37080004bd1

The bench drove its inputs right after the rising edge, and in the netlist simulated without
delays the seed data pin registers took the new value at that same edge, one cycle early, while
the valid pin did not. The first header was then stored with beat 1's parity and every fit came
out wrong. The old bench, with its old cases, fails the same way on that netlist, but it had only
ever run on RTL. The bench now drives every input on the falling edge, as the top's bench does,
and all three runs pass on both netlists.

``make tile-bench-selftest`` (``tests/tile/bench_selftest.sh``) shows each new check failing on a
bad input and the unchanged cases passing::

    flip_expected: pass, BENCH FAIL at 4931.875 ns: result beat 700 is fffffd2b0448, expected fffffd2b0449
    late_seed: pass, BENCH FAIL at 12103.750 ns: workload: 1 of 4800 fits did not follow the one before by two cycles
    few_kept: pass, BENCH FAIL at 9846.250 ns: 1095 result beats before a reset, 1030 expected
    reset_outputs: pass, BENCH FAIL at 9838.125 ns: seed_credit or res_valid high during a reset

Results
-------

The runs are ``signoff run -j 4 signoff/dtf_tile.toml`` with ``--only
lock,design,bench,coverage,mutants`` (``build/signoff/tb_release``), ``--only power,ir`` on the
routed tile (``build/signoff/tb_power``) and ``--only gatesim`` (``build/signoff/tb_gatesim``).
``--release`` does not combine with ``--only``, so the release bars were first read from
``mutants.csv``, where with one bench every figure is the design bench's. A whole release run
came later (below). The "before" column is the whole run tile-signoff-2.

=======================================  =====================  =====================
figure                                   before                 after
=======================================  =====================  =====================
design bench                             top bench, 11 runs     tile bench, 3 runs
mutants caught by the design bench       22 of 30, 17 of 20     28 of 30, 20 of 20
lines covered by the design bench        95.2%                  100% (209 of 209)
branches covered by the design bench     91.9%                  100% (74 of 74)
tile fits per 360-cycle slot             not measured           180
tile power                               7.29 mW                8.925 mW
static IR drop, VDD and VSS              0.208%, 0.218%         0.245%, 0.263%
IR-drop limit of the tile                0.5%                   0.4%
bench on synthesized and final netlists  22 of 22 runs pass     6 of 6 runs pass
=======================================  =====================  =====================

The power report reads ``8.925 mW on the run test=workload,case=workload, mode func, corner TT``
with ``activity is counted from 44 to 12042 ns of the run's 12053.8``. The drop is
``0.26329 % (at most 0.4), 1.84 mV`` on VSS, at the same multiplier flop as before. Power rose by
22%, from the full rate and from leaving out the idle time.

The two survivors are the same as before. We looked at both again:

* ``seed_buffers.sv`` line 52, buffer 1, outer slot 3, ``beat == 4'(h + 1)`` stuck at 1. The
  register also loads on beats 0 to 9, but only while buffer 1 is loading, and the header is
  taken only into a buffer that is not full (the assertion in ``seed_buffers.sv``). A fit reads
  the buffer only while it is full, so by beat 10 the value is the right one again before any
  read. Only a sender that broke the credit rule could show the mutant.
* ``fit_engine.sv`` line 284, the ``kink`` limit 32767 read as 32765. A ``kink`` of 32766 then
  becomes 32767, but ``kink`` leaves the tile only through ``chi2``, and both square to more than
  32767, which gives 511. No input shows it. The proof ran out of time on the multiplier.

A second draw (``--seed 2``) first gave 28 of 30 and 19 of 20 (``build/signoff/tb_mutants_seed2``).
The control survivor was the reset of ``full[1]`` in ``seed_buffers.sv`` line 120. The
mid-traffic reset then left buffer 1 empty, so we added a reset with both buffers full. That
alone did not catch it, because the next seed loads into buffer 1 long before buffer 1's turn to
fit. A seed with no fit now follows that reset alone, the tile turns to buffer 1 at once, and a
flag left set gives 16 stale fits. The draw then gave 28 of 30 and 20 of 20
(``build/signoff/tb_mutants_seed2b``). Its two survivors are the value that ``kink`` saturates to
(32735 for 32767, again seen only through ``chi2``) and the clock of register 2's gate inverted.
The register then takes a write at the falling edge, half a cycle early, which only a fit in
flight at that edge could see, and Engine interface leaves open which fit sees a write first.

Power of the top
----------------

The top's last run (top-signoff-2) puts 108.5 mW of its 130.7 mW in macros. Its
``power/instances.tsv`` and its power notes split that as follows:

==================================================  =========
part                                                mW
==================================================  =========
13 SRAMs by their Liberty models (2.29 mW each)     29.76
13 SRAMs at the specification's figures             20.40
8 tiles at 7.29 mW each, the tile's own run         58.32
macros in all                                       108.48
==================================================  =========

The specification's figures are 3 x 2.0, 8 x 1.5 and 2 x 1.2 mW, and they are counted on top of
the Liberty power of the SRAMs, so the SRAMs weigh 50.2 mW and a tile 7.29 mW, not the 11 mW that
the 20.4 mW alone suggested. With each tile at its sustained 8.925 mW the tiles take 71.40 mW, the
macros 121.56 mW and the top 143.78 mW, 10% more. The SRAM figures rest on typical-only models and
are estimates.

The tile's new figures were first written to ``runs/signoff.csv`` by ``--only bench,power
--record`` (``build/signoff/tb_record``). That run left the old row ``bench_fits_per_crossing``
(1440, the top's figure) in place, and the tile's bench no longer prints it, so the first whole
release run (``build/signoff/tb_release_whole``) failed on that alone::

    FAIL  record       17 of 18 items passed, 0 s
            fail measured: 1 recorded figures were not measured: bench_fits_per_crossing

A whole run with ``--record`` (``build/signoff/tb_whole_record``, SIGNOFF PASS) rewrote the tile's
rows and dropped it. The whole run with ``--release`` that followed
(``build/signoff/tb_release_whole2``) ends ``SIGNOFF PASS dtf_tile: 28 passed``, with the same
mutant, coverage, power and drop figures as the table above.

Not done
--------

The top was not rerun, so its power, its IR drop and the summed drop of both levels at 1.25 times
power still rest on 7.29 mW a tile. With the tile's VSS drop at 0.263% and the top's at 1.48%
(checks-1), the sum at 1.25 times power becomes 2.18% against 3%, before the top's own drop rises
with the tiles' current. Our whole runs went to folders of their own, so the folder
``build/signoff/dtf_tile`` that a whole top run reads for its levels still holds tile-signoff-2.
