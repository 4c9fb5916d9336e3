Bank budget of revision 1.2 in terms of the sweep's hold (budget-1)
===================================================================

The sixth fault of repair-1 was a full crossing's dispatch that started behind the bank budget.
Revision 1.2 shortened the hold of the sweep, but the budget was then rewritten to the figures
of the one crossing that the bench played (first seed at 286, last at 642, bank free at 654). A
second full crossing, eight 4x4 groups 16 steps apart, misses those figures and the ones of 1.1
(sweep 128 to 256, dispatch 276 to 636, room for 68 idle input cycles a layer at the reset
``DEADLINE``). We list the miss rather than mend it: the RTL is unchanged but for the
dispatcher's opening comment, and no layout was run. Engine specification, Bank budget now gives
every figure in terms of H, the cycles in which the builders hold the sweep, and the bench plays
four full crossings against the figures that each of them reaches.

Cause
-----

The probe (``scripts/budget_probe.sv``, bound into the core by ``make budget-probe``) counts
cycles from a crossing's first hit word. For ``budget_groups`` the pass starts at 128, the first
step at 133, and the 128 steps end at 299, so the sweep is held for 39 cycles. Two causes add up,
and each group of 16 steps brings both.

* A builder holds the sweep while its queue could not take four more doublets. A group gives list
  23 sixteen doublets in four steps, and the ten-entry queue holds the sweep three cycles. Lists
  01 and 12 get twelve each in three steps, and their eight-entry queues hold it two more.
* The linker takes a group's first middle doublet only after the list-23 entries written before
  it have come through the outer follower, one a cycle. Meanwhile the eight-entry middle queue
  fills, list 12's builder loses its room, and it holds the sweep as well.

The dispatch takes the bitmap only once the sweep has read the whole bank, so every held cycle
moves the first seed and the last. From the cycle after the last step the first seed starts 6 or
7 cycles later, the 90 seeds follow on the four-cycle grid (the last 356 cycles after the first),
and the bank is free 12 cycles after the last start. No fixed figure can hold for every full
crossing: the same groups 9 steps apart hold the sweep for 88 cycles, because list 23's 128
doublets then arrive in 66 steps and the list takes one a cycle.

What was run
------------

``make budget-probe`` runs the bench's ``bank_budget`` in the simulator with the probe, three
times:

* on the sources: ``BENCH PASS``, the four crossings with their figures;
* on a copy of the bench with each figure one cycle or one idle cycle tighter
  (``scripts/budget_tighter.patch``): ``BENCH FAIL: 12 failed checks in bank_budget``, every check;
* on the RTL of 1.1 (commit cb51f7e): ``BENCH FAIL: 12 failed checks in bank_budget``.

Probe lines of the sources, for the run whose ``DEADLINE`` lets every seed out::

    BUDGET crossing 1 bank 0: steps 128 held 19 (01 19, 12 0, 23 0) pass 128 first_step 133 last_step 278 sweep_done 279 link_done 304 dispatch 279 first_seed 286 last_seed 642 seeds 90 free 654
    BUDGET crossing 4 bank 0: steps 128 held 39 (01 14, 12 14, 23 25) pass 128 first_step 133 last_step 299 sweep_done 300 link_done 319 dispatch 300 first_seed 306 last_seed 662 seeds 90 free 674
    BUDGET crossing 7 bank 0: steps 128 held 48 (01 30, 12 32, 23 18) pass 128 first_step 133 last_step 308 sweep_done 309 link_done 312 dispatch 309 first_seed 315 last_seed 671 seeds 90 free 683
    BUDGET crossing 10 bank 0: steps 128 held 88 (01 14, 12 14, 23 74) pass 128 first_step 133 last_step 348 sweep_done 349 link_done 352 dispatch 349 first_seed 355 last_seed 711 seeds 90 free 723

The probe's ``held`` counts one cycle more than H, which we take from the last step (H = last
step - 260).

======================  ==========  =================  ==================  ==================
figure                  ``budget``  ``budget_groups``  ``budget_squares``  ``budget_crowded``
======================  ==========  =================  ==================  ==================
group spacing, steps    about 13    16                 16                  9
H, 1.1                  53          69                 69                  205
H, 1.2                  18          39                 48                  88
first seed, 1.1         318         337                336                 472
first seed, 1.2         286         306                315                 355
last seed, 1.2          642         662                671                 711
bank free, 1.2          654         674                683                 723
idle cycles kept, 1.2   61          41                 32                  none, 32 quads cut
======================  ==========  =================  ==================  ==================

The 1.1 budget gives the first seed at about 276 and the bank free at 636. The last seed of 1.1
follows from its first on the four-cycle grid (693 for ``budget_groups``, so ``DEADLINE`` 694 lets
all 90 out), which its run at ``DEADLINE`` 663 bears out: 82 seeds, those that start by 661. At the
reset ``DEADLINE`` 1.1 cuts 512 of ``budget_crowded``'s quadruplets.

The idle cycles are spread evenly over each layer's 128 words, the last one right before the last
word, so k idle cycles delay the pass start by exactly k. A spread that leaves the last idle cycle
earlier can keep one more.

Bench
-----

``bank_budget`` now reads any case and plays four: ``budget`` as before, and ``budget_groups``,
``budget_squares`` and ``budget_crowded``, written by ``model/gen_cases.py``. Each gets
``DEADLINE`` one cycle past its first seed (a seed of 16 must be fitted), one past its last (all
1,440 fits, ``QUAD_DROP`` 0) and the reset value with its idle cycles, where ``budget_crowded``
must lose exactly 32 quadruplets. Three of the new cases keep 8 candidates of 1,440 and drop the
rest, so their candidates are checked against the model's pool. The old idle pattern, one before
every eighth word, became an even spread of a given count, and the run's watchdog went from 50 to
100 us.

Sign-off
--------

The bench change reaches sign-off, so the top's bench-side checks ran again on the working build of
release 1.2 (run r12-closure's layouts), and the benches of the two other parts' tops:

==========================================================  =======================================
run                                                         result
==========================================================  =======================================
``dtf_top --only lock,design,bench,mutants,coverage``       PASS: bench 17 of 17, coverage 98.4%
                                                            lines and 95.0% branches, mutants 29 of
                                                            30 and 19 of 20
``dtf_top --only gatesim`` (bench on both netlists)         PASS, 24 of 24
``dtf_top_900 --only lock,design,bench``                    PASS, bench 17 of 17
``dtf_top_lp --only lock,design,bench``                     PASS, bench 17 of 17
==========================================================  =======================================

The survivors are those of 1.2, the TAP's status guard and the follower's ``size == 3'd4`` held at
0. The first form of the new ``bank_budget`` failed under sign-off's bench at its check of a
candidate against the model's pool, written with ``inside`` on a queue, although the same run
passed in the project's simulator. Written as a plain search it passes in both. Which simulator
read ``inside`` wrongly was not established.

CI
--

``.ci/run`` on a clean clone of commit f8ae8f3 with an empty ``HOME`` passed 13 of 13 stages in
2,026 s, beside the sign-off runs above. Its synthesized top netlist and its floorplan and placed
DEFs are byte-identical to those of the working build, so the comment change of
``rtl/core/seed_dispatch.sv`` leaves release 1.2's layout as it was.

What was not done
-----------------

* No bound on H is known that holds for every full crossing. The four crossings are the ones
  whose figures the budget gives.
* repair-1 gives 1.1's ``budget`` crossing its first seed at 321 and its last at 677. This probe
  puts the first at 318, and the 82 seeds that ``DEADLINE`` 643 lets out put the last at 674. The
  difference was not traced.
* The RTL's function, the layouts and the released parts are unchanged, and no whole sign-off of
  either level was run again.
