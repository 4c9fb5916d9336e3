Whole sign-off of both levels (top-signoff-1, tile-signoff-2, top-route-4, top-signoff-2)
=========================================================================================

First whole run of the top (top-signoff-1)
------------------------------------------

The top of top-route-3 went through its first whole sign-off run in the four modes. Timing,
layout, decks, power and IR drop passed, with setup +5.4 ps, hold +6.8 ps, clock slew 35.1 ps
at TT and IR drop 1.66% (VDD) and 1.48% (VSS) once both rails' bumps stood in the same rows.
The run failed on these items::

    FAIL  size         fail cells: 69205 cells (at most 51000), buffers and ties aside; 34000 planned
    FAIL  structure    fail unread_input: 3 unread inputs not listed ...: ahb_haddr[0], ahb_haddr[1], ahb_htrans[0]
    FAIL  crossings    fail unlisted/func: 208 crossings with no [[crossing]] entry ...
    FAIL  gatesim      0 of 22 items passed
    FAIL  levels       fail dtf_tile: no run of its own has judged this GDS
    ERROR record       error run: runs/signoff.csv has no row for dtf_top

and on three pending rows of top-route-2 that no longer failed. The fixes:

* The three AHB bits carry nothing for aligned word transfers, where NONSEQ and SEQ are served
  alike, and are listed under ``[[allow]]`` with that reason.
* ``signoff/dtf_top.toml`` lists the crossing schemes: the handshake synchronizers, the data held
  while a handshake is open, the core and fabric reset synchronizers, and TRST, which resets the
  TAP directly and is timed against TCK on release. Crossings then passed 12 of 12 (run
  dtf_top.crossings).
* Gate-level runs failed on two faults of the verification, not of the design, described in
  gatesim-2: a tile check that fired before the first reset and an SRAM fault model that missed
  the flattened instance names. With both fixed the check passed 22 of 22 (run dtf_top.gatesim).
* The tile's run was OPEN on mutants. With the tile unit bench (mutants-2) its whole run gave
  SIGNOFF PASS (tile-signoff-2), with figures equal to tile-route-3 and the record check passing.

Top ECO margin (top-route-4)
----------------------------

The project's flat timing of both levels failed setup by 11.9 ps on the scan-in paths into
``u_tile7`` (checks-1), which sign-off had at +5.4 ps through the tile's Liberty view. The ECO's
setup margin went from 8 to 30 ps. Repair resized 31 cells on the long channel path and stopped
there (RSZ-0062, 2 endpoints short of the margin), and a higher area allowance changed nothing,
so it was left out. The flow's final setup slack rose from +9.6 to +15.2 ps.

Second whole run of the top (top-signoff-2)
-------------------------------------------

::

    SIGNOFF OPEN dtf_top (not signed off): 28 passed; open: size; not applicable: frozen, antenna, rebuilt, faults, record

==============================  ==================  ==================
figure                          top-signoff-1       top-signoff-2
==============================  ==================  ==================
setup WNS, slow, every mode     +5.4 ps             +17.0 ps
hold WNS, fast, every mode      +6.8 ps             +6.8 ps
clock slew, TT                  35.1 ps             35.1 ps
IR drop, VDD / VSS              1.66% / 1.48%       1.66% / 1.48%
power, workload                 72.4 mW             130.7 mW
gatesim                         0 of 22             22 of 22
crossings                       3 of 6              12 of 12
levels                          fail                pass
DRC, LVS                        pass, pass          pass, pass
==============================  ==================  ==================

The power of the first run counted no tile power, since the tile's run had not passed, so the
second one is the engine's (108.5 mW of it in the tiles and SRAMs). The deck ran on 190 of the
die's 949 windows, as the command draws them, and 142,617 markers lie in rules that stock blocks
break too. The fakeram SRAMs have no layout and are black boxes in DRC and LVS, and their
timing views are typical only. The run wrote the top's rows of ``runs/signoff.csv``
(``--record``). It took 78 minutes on four threads.

A rebuild of both levels from a clean clone of the landed files (``make tile-backend
top-backend``, four threads, 14 minutes) gave final DEFs of both levels and a top netlist equal
byte for byte to the ones signed off here.
