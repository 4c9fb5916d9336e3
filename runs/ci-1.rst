CI on a clean clone (ci-1)
==========================

``make ci`` now runs the bench of both levels, the tile flow through placement with its checks and
equivalence, the top's synthesis, floorplan, placement, report and checks, the top's equivalence,
and the sign-off command's early run on both placed DEFs. ``.ci/run`` runs each of these stages as
its own make call, so that a failing stage stops nothing else that can run, and prints a line for
each stage and a closing count. The bench needs no layout, so it runs beside the flow. Each stage
is pinned to 4 threads.

We ran ``.ci/run`` once end to end in a fresh clone of the repository with this change laid over
it, with an empty home folder and no standard input. The clone has no ``build`` link, and the
Makefile made ``build/`` as a plain folder. Other jobs shared the machine during the run (a load of
about 9 on 15 cores), so the times are on the long side::

    == stages (result, seconds)
    bench        pass      83 s
    tile         pass      21 s
    tile-equiv   pass      10 s
    tile-early   pass     101 s
    top          pass     225 s
    top-equiv    pass      40 s
    top-early    pass     491 s
    ci: finished in 890 s
    7 passed, 0 failed

The whole run took 14 minutes 50 seconds, against an aim of about 20 minutes and a limit of 180.
The top's early run on the placed DEF is half of it. Its three checks (sdc, constrained and
exceptions) take 487 s over four modes and three corners.

=====================  ============  ==========================================================
stage                  time          what runs
=====================  ============  ==========================================================
bench                  83 s          sign-off's lock, design and bench of the tile and the top
tile                   21 s          synthesis, floorplan, placement, timing in four modes, checks
tile-equiv             10 s          placed tile netlist against its RTL
tile-early             101 s         sign-off's early run on the placed tile
top                    225 s         tile views, synthesis, floorplan, placement, report, checks
top-equiv              40 s          placed top netlist against its RTL, tiles as black boxes
top-early              491 s         sign-off's early run on the placed top
=====================  ============  ==========================================================

What this run did not cover: the lock check was not applicable, because the clone had no lock
folder beside it as CI has. The bench passed here on the RTL of the day. When a bench run fails,
``.ci/run`` still runs and reports every other stage and then exits non-zero. The placement in CI
ran before the second electrical repair of top-place-5 was added, so its figures (func setup +76.2
ps, 3 congested gcells) are those of the earlier script.
