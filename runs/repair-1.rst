Revision 1.2: six faults of the engine's RTL mended (repair-1)
==============================================================

Revision 1.2 is the function of 1.1 with six faults mended. Each fault broke a rule of Engine
interface or of the Engine specification's bank budget, and each now has a bench run that fails on
1.1's RTL and passes on 1.2's. The RTL of 1.1 is the sources at commit cb51f7e (release 1.0's RTL
with the 1.1 patch applied), and that of 1.2 is commit 2c07de9. ``REVISION`` reads 0x0000_0102 on
1.2, so firmware can tell the two apart. The tile is not touched.

What was run
------------

The final bench of 1.2 was run twice on each RTL. Sign-off's ``lock,design,bench`` ran all twelve
simulations, and the simulator ran each of the six new runs alone (``+test=NAME``), because in one
simulation the first failure of 1.1 ends the rest (the case player stops on a candidate that it does
not expect).

============================  ===========================================================  ==========
run (fault)                   on 1.1's RTL, first lines                                    on 1.2's
============================  ===========================================================  ==========
chained_passes (1, hang)      ``crossings 0 and 1 finished: STATUS 0x00000009, bits 1 to   pass
                              5 still set after 4014 cycles``, then ``3 of 6 crossings
                              sent, STATUS 0x0000000d``
last_seed (2, lost seed)      ``player reports 4 mismatches``, ``FITS reads 917,           pass
                              expected 925``
short_bitmaps (3, strip bin)  ``player reports 17 mismatches``, and 8 with                 pass
                              ``STRIP_MAX`` 0
in_flight (4, reset catch)    16 reads of ``ID`` and 16 of ``REVISION`` end OKAY with 0,   pass
                              for ``rst_n`` falling 9,048 to 13,728 ps after the address
                              phase
status_pending (5, idle gap)  ``STATUS read from cycle 53 to 71 after the first word       pass
                              reads 0x00000001, candidate at 84``, in every pass
bank_budget (6, late start)   ``DEADLINE 300: 0 fits``, ``DEADLINE 650: 1328 fits,         pass
                              QUAD_DROP 112``
============================  ===========================================================  ==========

On 1.1's RTL every ``REVISION`` read also fails, because the bench expects 1.2's value. That adds
the ``dropped`` run and 35 reads of ``in_flight`` to the failures, and says nothing about the
faults. On 1.2's RTL sign-off's ``lock,design,bench`` passed 17 of 17 items with 1,440 fits a
crossing, and its coverage passed (3 of 3). The bench's twelve simulations stay under its 40 s
budget.

Causes and mends
----------------

1. The list follower reported idle while its full queue held back entries that it had neither
   captured nor read, so a link pass could end with list-23 entries unread, and the next pass's
   start cleared the count of a read granted in the same cycle. The follower is now idle only when
   every written entry is taken and no read is out, and a start no longer clears that count.
2. The follower's ``bound - used`` was eight bits wide and wrapped when the linker's bound, one
   cycle old while a middle doublet's list-12 write waited behind the dispatcher, fell below
   ``used``. It is nine bits now, and a bound at or below ``used`` lets no group go.
3. The strip loader gave bit 0 of word w+1 the raw bit 31 of word w only when word w+1 was
   written. Bit 0 of every word is now a flop of its own that takes the previous word's bit 31 when
   that word is written.
4. The acknowledge and the core reset flag crossed into ``hclk`` through separate synchronizer
   bits, so the acknowledge could arrive one edge ahead of the flag while the reset had already
   cleared the read data. They now cross as one two-bit code, the read data is no longer reset,
   and the front end ends OKAY only when the code returns to idle after the acknowledge. The TAP's
   status copy is left out of the core reset and taken only once the TAP's request has held for
   two edges. The crossing declarations of ``u_regs.ahb_rdata`` and ``u_regs.tap_status`` give
   the new scheme as their reason.
5. ``STATUS[5]`` counted only buffered and offered candidates. It now also counts fits out in the
   tiles and the check, and marks a crossing from the end of its dispatch until its release.
6. A builder held the sweep while its queue held more than four doublets, whatever it wrote in the
   same cycle, and a 4x4 hit group gives lists 01 and 23 bursts of 12 doublets in three steps. A
   builder now counts a write that is certain in that cycle as a free entry, list 23's queue holds
   ten, and builders 01 and 23 write only while the linker's queue can take the entry, so that the
   linker never falls behind and reads nothing back. The dispatch still waits for the sweep to
   release the hit tables, because the seed senders read a hit in the cycle of its beat.

The earlier form of the sixth mend, twelve-entry queues on all three builders and on both
followers, met the budget by more (first seed at ``DEADLINE`` 269, all fits at 625) but took 736
flops. At synthesis it moved the centre's start utilization from 53.0% to 56.1%, outside the
specification's band, and worst slack from -150 to -183 ps, so it was not taken.

============================================  ============  ============
bank budget crossing (``bank_budget``)        1.1           1.2
============================================  ============  ============
sweep of 128 steps, cycles                    190           151
held by the builders, cycles                  58            19
first seed starts, cycle                      321           286
last seed starts, cycle                       677           642
bank free, cycle                              689           654
least ``DEADLINE`` for the first seed         322           287
least ``DEADLINE`` for all 1,440 fits         678           643
same with 15 idle cycles a layer              693           658
============================================  ============  ============

The cycles count from the crossing's first hit word, in simulation of the RTL.

Cost
----

Synthesis of the top gave 16,874 registers and 70,146 cells, against 16,792 and 68,905 for 1.1,
and the floorplan's centre utilization reads 53.4% against 52.9% (the specification's 53% within a
point). The mends of faults 1 to 5 alone read 53.2%.

A first layout of the mends of faults 1 to 5 stopped in placement: chain 3 had a hop of 61.5 um,
from (236.5, 8.8) to (231.7, 65.5). The AHB front end's output flops ``ahb_hreadyout`` and
``ahb_hresp`` now sit half way up the west side near their pins, within 40 um of both the southern
and the northern group of ``hclk`` flops, so all 101 became one group, and the walk through it
left the south group at its far end. Fabric groups are now cut at the 30 um stitch hop. The three
groups then join the core walk apart, and the longest hop of chain 3 is 11.2 um on that placement.
That layout then reached GDS with +81.8 ps of setup and +8.0 ps of hold in the flow's own timer.

What was not done
-----------------

* Freedom from deadlock of the sixth mend rests on reasoning (a gated write always lands in the
  follower, which an assertion checks, and a full follower either offers its head group or holds
  only what a waiting middle doublet no longer needs). No proof was run.
* With the sixth mend the linker's list reads serve only a follower that has fallen behind, which
  the bench does not bring about. They stay for safety.
* A write that ends OKAY within four ``hclk`` cycles of a core reset cannot be told at the ports
  from one performed before it, so ``in_flight`` judges writes only by the register's value after
  the reset. A reset that reaches the core after it has seen the request fall still leaves an OKAY
  response, with the right data, which Engine interface now states.
* The TAP's two-edge guard can be reached from the ports only through a scan shift, so the bench
  does not exercise it.
