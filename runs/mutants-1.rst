Mutants on the top (mutants-1)
==============================

The first mutant run of ``dtf_top`` stopped before it drew a single mutant, because with no
mutant on, the workload run did not pass on the RTL as Yosys reads it::

    with no mutant on, run test=workload,case=workload of dtf_tb does not pass on the RTL as
    Yosys reads it: %Error: case_player.sv:483: Assertion failed in dtf_tb.u_player: case_player:
    no candidate for 20000 cycles after the last crossing

Every run that plays a case failed the same way, with too few candidates or none at all, while
``bist_ahb``, ``bist_tap`` and ``tap_regs`` passed. The same eleven runs all pass on the RTL itself.

Cause
-----

We put modules read by Yosys into the RTL bench one at a time. The tile passed, and the core
failed. Within the core, ``seed_dispatch`` alone was enough to trip the read-to-tile assertion.
Its read multiplexer ORs each sender's address into the field of its layer with a variable
part-select on the left-hand side (``read_addr[7*sender_layer[k] +: 7]``). Yosys elaborates this
correctly, and its own evaluation gives the right address, but the Verilog that it writes turns
the field write into a shift, and the shift into a part-select with a negative start::

    assign _17587_ = - _17584_;
    assign _17588_ = _44946_[$signed(_17587_) +: 28];

The standard keeps the bits of such a select that lie inside the vector. Verilator returns zero for
the whole select once its start is below the vector, so the read addresses of layers 1 to 3 came
out as 0, and the tiles were sent the wrong hits. Layer 0 has a start of 0 and was not affected,
which is why some crossings still gave a candidate. The neighbor packing in ``ca_linker``
(``neighbor_in[7*inner_total[1:0] +: 7]``) has the same form. The netlist of that first run holds
13 such selects.

Fix
---

Both loops now write their fields at loop constants. The dispatch loop runs over the four layers
and compares each sender's layer with the loop index, and the packing loop compares the running
count with each slot number. Port lists and function are unchanged. A Yosys equivalence of each old
module against its new one proved all 5,084 (``seed_dispatch``) and 2,670 (``ca_linker``)
``$equiv`` cells, and the netlist written for the mutants now holds no negative-start select. The
bench passes as before, with ``FIGURE fits_per_crossing 1440`` in the workload.

Survivors and tests
-------------------

With the check running, five mutants of the general draw survived and one short of the bar:

============================================  ==========================================================
survivor                                      test added
============================================  ==========================================================
4, ``phi0 <= 16'd65535`` bit 14 in tile 0     ``empty_overfull`` gets three crossings of four tracks at
                                              the top of the sector, whose phi0 is clamped, around one
                                              crossing of one seed, so that every tile clamps a fit
19, ``total[1]`` bit 2 stuck at 1 (sweep)     the crossing between them reloads bank a with the tracks
                                              of crossing 8 and a single layer-1 hit, so a sweep that
                                              reads past its count finds four more middle doublets
28, ``HIT_DROP3`` counter held in reset       a last crossing with 150 noise hits on layer 3
17, ERROR raised with no transfer             the AHB master fails a run when ``ahb_hresp`` is high
                                              between transfers, more than eight cycles after hresetn
103, deadline count inverted (control)        the ``resets`` run ends with two crossings under a
                                              ``DEADLINE`` of 8 and expects ``QUAD_DROP`` 2 and no fit
============================================  ==========================================================

The generator was rerun for ``empty_overfull`` alone. Its first nine crossings and the other
cases came out unchanged. All eleven runs pass in 46 s of bench check, build included.

A ``DEADLINE`` of 1 did not catch mutant 103, because the first hit word alone reaches it. A
value of 8 lies above that and still well below the first seed of the smallest crossing.

Results
-------

==========================  ==================  ==================  =================
run                         all (bar 26 of 30)  control (14 of 20)  verdict
==========================  ==================  ==================  =================
before the fix              not drawn           not drawn           error
RTL fixed                   25 (83.3%)          15 (75%)            fail
tests for 4, 17, 19, 28     29 (96.7%)          15 (75%)            pass
``DEADLINE`` of 8           29 (96.7%)          16 (80%)            pass
==========================  ==================  ==================  =================

One mutant of the general draw was set aside by rule (an inverted address bit of
``u_doublet_list_23``). The last run took 580 s with ``-j 4``.

Still open
----------

These survivors are left, and neither bar needs them:

* 12, the test enable of one hit register's clock gate in tile 1, buffer 1, outer slot 3. The
  register then loads every cycle, and only a candidate from outer slot 3 of a seed in that
  buffer would show it. No case puts the good quadruplet in that slot.
* 92 and 98, the write select of coefficient registers in tiles 1 and 3. They show only when tiles
  hold different registers, which the reference model refuses.
* 93, the second stage of the core reset synchronizer without its asynchronous reset. The core
  reset then arrives one edge later, inside the bench's allowance.
* 96, a full group in the inner list follower, which takes the linker falling behind the builder.
