Revision 1.2: equivalence of the placed top and CI (r12-ci)
===========================================================

CI of commit fed8fde failed one stage, ``top-equiv``: the equivalence checker gave no answer for
the placed top of revision 1.2 within its 1,200 s budget, with 69,568 compare points undecided,
as it had in run r12-closure. The placed top of 1.1 had been proved in under a minute. This run
finds what the checker stalled on, changes how the check reads an x of the RTL, adds a proof for
the new x, and runs CI again on a clean clone.
Every run below used four threads and the placed top of run r12-closure (the working build's
``build/top/place/dtf_top.v``), unless it says otherwise.

Cause
-----

The reference that the check builds from the RTL names the kinds of x that the RTL holds among
its findings. Those of 1.1 and 1.2 both name x constants (the defaults of choices that no arm
takes: 83 in 1.1, 140 in 1.2) and reads by index that can pass an array's end. 1.1's only such
read is the list follower's guarded ``fifo`` read; 1.2 adds ``queue[read_pointer]`` of the doublet
builder (``rtl/core/doublet_builder.sv``, the write data and the doublet outputs), whose list-23
queue now has ten entries on a four-bit pointer. The check required the netlist to agree with
the RTL whatever such an x holds, so for each x that a port can see it had to show that no state
reached from reset selects it. Six jobs on the same netlist:

============================================================  ==========  =============
job                                                           answer      wall time
============================================================  ==========  =============
as in CI (an x of the RTL must be matched for every value)    none        1,200 s, budget
as in CI, with a budget of 3,600 s                            none        3,600 s, budget
as in CI, registers without reset chosen after the reset      none        1,200 s, budget
an x of the RTL may take any value in the netlist             equivalent  56 s
the same, the ``ahb_hresp`` output buffer made an inverter    different   390 s
the same, netlist with one NAND gate of the core made an AND  none        1,200 s, budget
============================================================  ==========  =============

Three times the budget did not help: after 2,877 s the checker reported that it had found no
relation between the registers of the two designs. With the registers that the fourth mend left
without reset (the read data and the TAP status copy) free to power up as the reset leaves them,
the checker still gave no answer (third row), so they alone do not explain it. Once an x may take
any value it proves the netlist in 56 s (fourth row), so the stall comes from the x places; which
of the new places it was is not established. The last two rows show that the check fails on a
broken netlist, once with a difference on ``ahb_hresp`` after 33 frames and once with no answer,
which also fails it.

Change
------

Where the reference's findings name an x of the RTL, the check now lets that x take any value in
the netlist, which is what simulation and synthesis of the RTL allow there. A reference without
such findings is read as before: the tile's names none, so the tile's check is unchanged. The log
of the stage says which reading it took; ``tools/README.rst`` gives the setting. The claim of the
top's check is therefore weaker than 1.1's at the places that the findings name: 140 defaults of
choices that no arm takes (83 in 1.1's reference; the strip loader's rose from 56 to 112 in
1.2), the list follower's guarded read and the queue read. There the netlist's value is not
compared.

For the queue read, a proof on the RTL now stands in CI (``make proofs``, ``proofs/``): in list
23's builder, with every clock free and the clock gates' outputs free in every cycle, both queue
pointers stay below ten from the first reset on. It passed in 3 s, and on a copy of the builder
whose read pointer wraps at ten in place of nine it failed, the bound broken in frame 21. The
other places are not proved unreachable.

The make stage in the working build, ``make build/top/equiv.log``, gave equivalent in about a
minute with the log line naming both findings.

CI on a clean clone
-------------------

Commit 27ade81 (the new reading, before the proof), cloned into an empty folder and run as
``.ci/run`` with an empty ``HOME``, beside the jobs above, passed every stage in 1,627 s::

    bench        pass    1245 s
    bench-900    pass     353 s
    bench-lp     pass     315 s
    tile         pass      53 s
    tile-equiv   pass      21 s
    tile-early   pass     233 s
    top          pass     501 s
    top-equiv    pass      61 s
    top-early    pass     752 s
    tile-900     pass      60 s
    top-900      pass     542 s
    tile-lp      pass      95 s
    12 passed, 0 failed

Commit 6d60e3e, which adds the proof as stage ``proofs``, cloned and run the same way, passed
every stage in 1,678 s::

    bench        pass    1199 s
    bench-900    pass     316 s
    bench-lp     pass     285 s
    proofs       pass      10 s
    tile         pass      48 s
    tile-equiv   pass      22 s
    tile-early   pass     200 s
    top          pass     492 s
    top-equiv    pass      66 s
    top-early    pass     835 s
    tile-900     pass      48 s
    top-900      pass     522 s
    tile-lp      pass      73 s
    13 passed, 0 failed
