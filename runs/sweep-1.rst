Drop-flag sweep at any clock ratio (sweep-1)
=============================================

The flag-timing sweep of ``test=dropped`` started each probe on the next falling edge of
``hclk`` and counted ``clk`` cycles from there. That only gives every probe the same
synchronizer phase when ``hclk`` is exactly half of ``clk``, and at 900 MHz two of the run's 362
checks failed (run release-2.0b). The corrected sweep in ``eco/bench.patch`` notes how far the
first probe's ``hclk`` edge lies after the last falling edge of ``clk`` and starts every later
probe on an ``hclk`` edge at exactly that distance, read in whole picoseconds from the two clock
ports. The offsets, the expected differences and the other 360 checks are unchanged.

Commands, on commit 4f146bc and its successors with the sweep targets (build of the 800 MHz grade,
whose sources of 1.1 are patched in the build folder)::

    signoff run -j 4 signoff/dtf_top_eco1.toml --only lock,design,bench,coverage,mutants --out build/signoff/dtf_top_eco1.sweep
    signoff run -j 4 signoff/dtf_top_900.toml --only lock,design,bench,coverage,mutants --out build/signoff/dtf_top_900.sweep
    signoff run -j 3 signoff/dtf_top_eco1.toml --only gatesim --out build/signoff/dtf_top_eco1.gatesim
    make sweep THREADS=2

Results
-------

==================================  ==================  ===================  =======================
run                                 ``clk`` in bench     sweep edges           result
==================================  ==================  ===================  =======================
``dtf_top_eco1`` bench, RTL         1.250 ns            5 / 8, 5 / 6         17 of 17 items pass
``dtf_top_900`` bench, RTL          1.112 ns            6 / 9, 6 / 7         17 of 17 items pass
``test=dropped``, RTL               1.300 ns            5 / 8, 5 / 6         pass, 362 checks
late flag, RTL                      1.250 ns            4 / 8, 4 / 6         fails as it must
late flag, RTL                      1.112 ns            5 / 9, 5 / 7         fails as it must
==================================  ==================  ===================  =======================

On the netlists of 1.1 at 800 MHz, synthesized and final, the sign-off's gate-level check ran
the twelve bench runs with the corrected sweep and passed 24 of 24 items (680 s).

The sweep edges are the offsets at which the ``STATUS`` clear and the counter clear first keep a
step, then those at which the ``STATUS`` read and the counter read first miss one. They are the
same for ``HIT_DROP0`` and ``STRIP_DROP`` in every run. At 1.112 ns the run now takes 222 us of
simulated time, against 105 us before, because a probe waits up to the common period of the two
clocks (695 ns). At 800 MHz every ``hclk`` edge already had the same phase, and the run is as
before.

From the late-flag runs::

    BENCH FAIL at 25216.875 ns: first step kept: offset 4 by a STATUS clear, 8 by a counter clear
    BENCH FAIL at 25216.875 ns: first step missed: offset 4 by a STATUS read, 6 by a counter read
    BENCH FAIL at 81159.876 ns: first step kept: offset 5 by a STATUS clear, 9 by a counter clear
    BENCH FAIL at 81159.876 ns: first step missed: offset 5 by a STATUS read, 7 by a counter read

Coverage and mutants
--------------------

====================  ============================  ============================  ===============
figure                release-1.1 (old sweep)       ``dtf_top_eco1``, sweep-1     ``dtf_top_900``
====================  ============================  ============================  ===============
mutants caught        30 of 30                      30 of 30                      30 of 30
control mutants       19 of 20                      19 of 20                      19 of 20
lines covered         98.3%                         98.3%                         98.3%
branches covered      94.8%                         94.8%                         94.8%
====================  ============================  ============================  ===============

The surviving control mutant is the one of 1.1 (``list_follower.sv`` line 124, ``size == 3'd4``
held at 0), explained in the verification plan.

What went unchecked
-------------------

* The netlist runs of ``test=dropped`` at 900 MHz belong to the grade's sign-off run
  (release-2.0); this run covers the grade's RTL only.
* The late flag is judged on RTL only, not on a netlist.
