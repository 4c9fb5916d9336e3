Revision 1.1 metal-only ECO (eco-1)
===================================

Revision 1.1 adds the sticky ``DROPPED`` flag in ``STATUS[6]``, the ``REVISION`` register at
0x048 and IDCODE version 2 to the routed top of release 1.0 (commit 8002095), in metal only.
The RTL change is ``eco/rtl.patch`` on a copy of the 1.0 sources, and the layout change is the
scripted stage ``flow/eco1/edit.tcl`` with its gate list ``flow/eco1/change.tcl`` on the final
database of 1.0. This run record covers the runs of this change on the 1.0 build of the release
run (release-1.0), whose DEFs and netlists the clean rebuild reproduces byte for byte. The clean
rebuild of 1.1 from a fresh clone, with the record renewed and ``--release`` at all three
configurations, is run release-1.1 (``runs/release-1.1.rst``); its ECO output is byte-identical
to this run's.

Netlist edit
------------

We synthesized the patched RTL and read which registers' cones changed: the five new
``drop_seen`` registers and ``dropped``, the AHB read data bits 0, 6 and 8, and the IDCODE bits
28 and 29 of the TAP's data register. The rest of the netlist is that of 1.0. The edit writes
these cones in spare cells by hand. Two of the step sources have no register in 1.0
(``quads_dropped`` out of the dispatch's subtractor and the candidate buffer's drop step out of
its ranking loop), so ``scripts/eco_nets.py`` finds the nets of the 1.0 netlist that carry them
by simulating each net of the counters' input cones on random register values against the RTL's
expression. It found every one of the 12 plus 3 bits, eight of the twelve quadruplet bits only
as complements. ``--check`` confirms each net that the gate list names; with the net of bit 2
swapped for that of bit 3 it fails::

    eco_nets: pass, all 28 named nets carry their signals
    eco_nets: FAIL, 1 of 28 named nets carry no signal so: net _050446_

The edit places each gate in the free spare nearest to its inputs and loads, and clocks each
spare flop from the nearest leaf net of the ``clk`` tree::

    eco: 64 gates and flops, 1 repeaters; spares used: aoi22 3 of 66, buf 1 of 66, flop 6 of 66,
         inv 2 of 132, nand2 29 of 132, nor2 24 of 132
    eco: nets 65 new, 37 that lost a pin, 65 that gained pins
    route: no router violations, no antenna violations

============================  ======================  ==============================
register of 1.1               spare flop              place (um)
============================  ======================  ==============================
``u_core.drop_seen[0]``       ``spare_37_flop_0``     (421.3, 43.3), by the hit loaders
``u_core.drop_seen[1]``       ``spare_04_flop_0``     (305.9, 9.6), by the strip loader
``u_core.drop_seen[2]``       ``spare_11_flop_0``     (289.4, 43.3), by the builders
``u_core.drop_seen[3]``       ``spare_14_flop_0``     (273.0, 60.3), by the counter
``u_core.drop_seen[4]``       ``spare_23_flop_0``     (289.4, 94.1), by the candidate buffer
``u_regs.dropped``            ``spare_10_flop_0``     (273.0, 43.3)
============================  ======================  ==============================

The hit loaders' flop drives the flag 135 um away, so the BUFx2 of its own group
(``spare_37_buf_0``) repeats it. Bit 8 of the read data drives the inverter ahead of the load
gate's input rather than the input itself, because that inverter's output net runs on M6.

Routes
------

The first route let the new branches of nets of 1.0 go on any layer, and 18 nets took new M6
wire and 5 new M7 wire. Holding every changed net to M2 to M5 then rerouted the M6 and M7 wire
of the nets that gained a pin. The stage now chooses, among the carriers of a signal, one
without wire above M5, and holds a net of 1.0 that has such wire to its own top layer. Two loads
remain on nets with M6 wire and no other carrier (quadruplet bits 0 and 11), which join it
through a new V5 cut each, so M6 and V5 change by two vias. Layer by layer, against the final
DEF of 1.0 (geometry per net, merged wires):

==========  =========================  ==========
layer       nets with changed shapes   unchanged
==========  =========================  ==========
M2          166                        no
M3          142                        no
M4          101                        no
M5          74                         no
V1 to V4    102, 99, 64, 45 nets       no
V5          2 nets (new cuts)          no
M6          two via pads of V5         no
M7 to M9    none                       yes
V6 to V8    none                       yes
==========  =========================  ==========

The router changed the wires of exactly the 167 nets whose pins changed (65 new, 102 of 1.0);
every other net's wiring is identical to 1.0.

Timing of the change
--------------------

From ``flow/eco1/finish.tcl`` on the router's extraction, leading mode, against the budgets of
the specification (Revision 1.1, Stage budgets):

=======  ===============  ==============  ===========
stage    setup, slow      hold, fast      budget
=======  ===============  ==============  ===========
local    +112.1 ps        +30.4 ps        +50 ps
flag     +469.6 ps        +80.1 ps        +150 ps
clear    +701.5 ps        +103.8 ps       +100 ps
read     +430.5 ps        +63.9 ps        +100 ps
IDCODE   +19,259.5 ps     +55.9 ps        --
=======  ===============  ==============  ===========

The top's worst slack in every mode is that of 1.0 within 0.6 ps (func setup +33.1 against
+33.2 ps, bist +43.3 against +43.9 ps, hold +7.9 ps).

Sign-off
--------

``make eco1-signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` ran every check of
``signoff/dtf_top_eco1.toml`` (66 minutes). 29 passed and ``levels`` failed::

    FAIL  levels       0 of 1 items passed, 0 s
            fail dtf_tile: no run of its own has judged this GDS; see 'signoff help levels'
    PASS  frozen       14 of 14 items passed, 310 s
    PASS  goals        6 of 6 items passed, 0 s
            note: nets_rerouted = 167, with no bound

The tile's GDS had been streamed again by a make in this build folder, since its rule goes by
file dates, and differs from the one that the tile's run judged only in its date records. The
tile's sign-off was run again on it (``signoff run -j 6 signoff/dtf_tile.toml``), which gave
SIGNOFF PASS with 28 checks, and then 1.1 was run whole a second time.

Figures of the first run: cells added, removed, moved and resized 0, nets rerouted 167; setup
+50.8 ps at SS and hold +6.7 ps at FF in every mode; IR drop 1.37%; DRC 0; mutants 30 of 30
and control 19 of 20 (survivor 96, the 1.0 one that the verification plan explains); coverage
98.3% lines and 94.8% branches; the bench 12 runs with ``+test=dropped``.

Gate-level runs and hand-off views
----------------------------------

``make eco1-gatesim eco1-handoff THREADS=4`` on the final netlist of 1.1, with the patched bench
and RTL, passed::

    gatesim top_shift: pass in 371 s
    gatesim top_reset: pass in 1 s
    gatesim top_reset_rtl: pass in 0 s
    gatesim bist_ahb: pass in 3 s
    gatesim bist_tap_u_hit_table_L2b: pass
    gatesim bist_tap_u_doublet_list_12: pass in 5 s
    gatesim bist_tap_u_neighbor_list_out: pass in 4 s
    handoff-check: pass

The shift ran through all 36 chains, whose definitions traced through the netlist of 1.1 equal
those of 1.0. The four-state reset run watches the ``DROPPED`` flag (net ``eco1_dropped`` in the
netlist, ``u_regs.dropped`` in the RTL) and reads ``STATUS`` after the reset. With the core
reset taken off the flag flop's D gate, the same run fails as it must::

    [10.000 ns] RESET X FAIL: DROPPED is x
    RESET X FAIL: STATUS reads 0x000000X0 with hresp 0, DROPPED must be clear

The hand-off views of 1.1 (``build/eco1/handoff``) hold the top's from the ECO database and the
tile's of 1.0, and the TAP table check reads the 1.1 IDCODE for revision 1.1 and fails on the
1.0 RTL. Their timing check passed in all 16 sessions.

CI
--

``.ci/run`` with an empty ``HOME`` on a clean clone of commit 2119f50, which adds the lock, design
and bench checks of ``dtf_top_eco1`` to the bench stage, passed every stage in 1,151 s, while a
sign-off run of 1.1 shared the machine.

Second whole run
----------------

``signoff run -j 8 signoff/dtf_top_eco1.toml`` on the same build, after the tile's new run, passed
30 checks, ``levels`` and ``frozen`` among them, and failed ``record``::

    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    FAIL  record       16 of 17 items passed, 0 s
            fail power_mw: 143.38, recorded as 72.031 (within 1.44)
    SIGNOFF FAIL dtf_top_eco1 (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults

The first run had recorded its figures, and without a tile run of its own on that GDS its power
left out the eight tiles (8 x 8.919 mW, which is the whole difference). 143.38 mW is the figure of
1.0. A run of ``signoff run --only power,record --record`` to renew the figure was started and
stopped unfinished at the end of the session, so ``runs/signoff.csv`` still holds 72.031 mW for
``dtf_top_eco1``, and the next whole run must be made with ``--record`` (as the clean rebuild of
release 1.1 will be). A whole run of ``dtf_top_eco1`` that passes every check, the record
included, has not been made yet.

Own checks on 1.1
-----------------

``make eco1-checks`` on the second whole run passed::

    setup          pass  func slow: WNS 29.4 ps, TNS 0.0 ps, 0 endpoints missing
    hold           pass  func fast: WNS 0.6 ps, TNS 0.0 ps, 0 endpoints missing, worst hit2_data[46] to u_core.table_write_data[174]$_DFF_P_/D
    flat-timing: pass
    ir_sum: all checks passed
    spares         pass  66 groups, 726 cells, ... 65 cells in use by the change, inputs of the others tied
    final-targets: pass

The flat hold at the hit input reads from a reference that counts the tile registers
(Verification plan, Own checks); from the top's reference it is about 10 ps more.

