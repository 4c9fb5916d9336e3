Revision 1.2: layout and sign-off (r12-closure)
===============================================

Revision 1.2 is built from the mended sources of run repair-1 at 800 MHz. The tile's RTL did not
change, and its flow rebuilt it byte-identical to release 1.0 (final DEF sha256 1404eb5ea7bc0e1c,
netlist 887787acabc8240f, the sums recorded in lp-closure-2). The top was laid out again. The
runs were made in a working build at commit 123c0ff, with four threads for every flow stage::

    make tile-backend THREADS=4
    make tile-signoff SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record
    make top-backend THREADS=4
    make top-signoff SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record
    make gatesim handoff own-checks THREADS=4

This is the sequence of ``make signoff-800``, run stage by stage. No clean-clone run and no
``--release`` run have been made.

Verdicts
--------

::

    SIGNOFF PASS dtf_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dtf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The whole top run took 130 minutes beside other work. Its bench was that of commit 123c0ff. Commit
f9ef9c7 then added the run ``list_limit`` for a mutant that this run left, and the CI run of that
commit passed lock, design, bench (17 of 17), coverage and mutants on it: 29 of 30 mutants and 19
of 20 in control logic caught, against 28 of 30 and 19 of 20 in the whole run. The RTL, the
layout and every other input of the run are the same at both commits.

ECO in rounds
-------------

The top's first routed database read +8.1 ps of setup on its extracted wires. The ECO stage
repaired it to a 30 ps margin and routed the 3,299 nets that it changed again, and on those new
wires a hit-table read into seed sender 5 read -83.7 ps (TNS -139.2 ps, three endpoints)::

    Startpoint: u_core.g_hit_table[7].u_port.rvalid[1]$_SDFF_PP0_
    Endpoint: u_core.u_seed_dispatch.g_sender[5].u_sender.seed_data[13]$_SDFF_PP0_
            -83.7   slack (VIOLATED)

The stage now extracts again after each round and runs another while a mode misses. A second round
of the full repair rebuffered 3,267 nets and left -368 ps, so a later round mends only the
endpoints that miss, with no slew repair and no margin. That round added 13 cells, routed 208 nets
again and met every mode, +5.3 ps of setup and +8.1 ps of hold in the flow's own timer. Sign-off
read +20.7 and +5.4 ps.

Figures
-------

==================================  ==================  ==================
figure                              1.1                 1.2
==================================  ==================  ==================
setup, slow, tile / top             +25.4 / +50.8 ps    +25.4 / +20.7 ps
hold, fast, tile / top              +7.1 / +6.7 ps      +7.1 / +5.4 ps
flat timing, setup / hold           +29.4 / +0.6 ps     +7.5 / +5.4 ps
power, tile / engine                8.919 / 143.4 mW    8.919 / 143.76 mW
static IR drop, tile / top          0.26 / 1.37%        0.26 / 1.37%
IR drop summed, 1.25 x power        2.04%               2.048%
start utilization, tile / centre    57.9 / 53.6%        57.9 / 53.4%
SLVT share, tile / top              10.6 / 4.8%         10.6 / 6.1%
top chains, longest hop             4172-4173, 21.4 um  4193-4194, 32.1 um
top cells, final                    102,151             99,267
spare groups, tile / top            14 / 66             14 / 64
==================================  ==================  ==================

The top's flat setup is set by the tile configuration bus into tile 7, from ``east_cfg_addr[3]``
(+7.5 ps). The top holds 64 spare groups, not 66, because the group count is 1% of the
synthesized cells (70,125 against 71,914 for 1.0).

Own checks and gate-level runs
------------------------------

The own checks passed: flat timing in every mode at both corners, the summed drop (VDD 0.263% +
1.375%, 2.048% at 1.25 times the power), clock insertion and skew (42.0 ps over all flops at the
slow corner), and the floorplan, scan and spare targets on the final layouts. The gate-level runs
passed on the final netlists: shift through all 36 chains (the top's in 622 s), the four-state
reset runs with ``DROPPED`` on the netlists and the RTL, and BIST from AHB and from the TAP,
naming an injected fault in each macro kind.

What failed or went unchecked
-----------------------------

* The first layout of the mends stopped in placement on a 61.5 um scan hop (run repair-1).
* The ECO stage's first round left -83.7 ps, and a second full round -368 ps, as above.
* The 900 MHz grade's and the power-recovered part's flows ran only through placement on the
  mended sources. The power-recovered part's top starts at 54.2% of the centre, over the band
  (``signoff/pending``).
* CI's equivalence of the placed top gave no answer: the checker ran out of its 1,200 s budget
  with 69,568 compare points undecided, in the CI run of commit f9ef9c7 and again alone in the
  working build, where 1.1's placed top was proved in under a minute. Sign-off's own equiv check
  of the final top passed (6 of 6). The cause is not established.
* The hand-off views were built and their timing check passed all 16 sessions.
* The CI run of commit f9ef9c7 (clean clone, empty ``HOME``) passed 11 of 12 stages in 2,919 s,
  beside this run's hand-off and own checks; ``top-equiv`` failed as above.
* No clean-clone ``make signoff-800`` and no ``--release`` run were made.
