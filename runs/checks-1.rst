Own checks on the routed layouts (checks-1)
===========================================

``make own-checks`` ran on the sign-off runs dtf_tile (tile-signoff-2) and dtf_top
(top-signoff-2), and ``make checks-selftest`` showed every check failing on its bad input.

Flat timing
-----------

``make flat-timing`` links the eight tile copies to the tile's final netlist, reads the tile's
parasitics into each copy and the top's into the top, and times the whole engine under the top's
constraints, one session a mode and corner. A first run on the top of top-route-3 failed::

    setup          FAIL  func slow: WNS -11.9 ps, TNS -16.2 ps, 2 endpoints missing, worst scan_in[33] to u_tile7 ...

Sign-off, which times the tile by its Liberty view, had the same path at +5.4 ps. The view folds
the tile's inner clock and data delays into one arc that the 5% derates don't reach, so the flat
run reads paths into the far tiles about 17 ps worse. The top's ECO then kept 30 ps of setup
margin (top-route-4), and the run on top-signoff-2 passed:

==========================  ============================  ==============================
mode                        setup WNS, slow               hold WNS, fast
==========================  ============================  ==============================
func, bist, jtag            +3.5 ps (scan_in[32] to        +6.8 ps
                            ``u_tile7``)
shift                       +84.5 ps                      +6.8 ps
==========================  ============================  ==============================

The clock ``clk`` reaches 43,659 flops of both levels with an insertion delay of 381.7 to
417.1 ps at the slow corner (skew 35.4 ps) and 234.1 to 260.4 ps at the fast corner (26.3 ps).
The tiles' flops alone spread by 29.7 ps. The two levels' SPEF files are one extraction each, so
the slow and fast corners differ only in the cells. 336 drivers of the top have no parasitics and
are counted, not judged.

IR drop summed over the levels
------------------------------

=====  ======  ======  ==================  =====
rail   top     tile    sum at 1.25 x       limit
=====  ======  ======  ==================  =====
VDD    1.66%   0.21%   2.33%               3%
VSS    1.48%   0.22%   2.12%               3%
=====  ======  ======  ==================  =====

The sum adds each level's worst drop, though the two need not lie under the same cell, which errs
on the safe side.

Final-layout targets
--------------------

====================  ==============================  ==============================
figure                tile                            top
====================  ==============================  ==============================
utilization           61.8% (58% at floorplan)        centre 66.8% (53% at floorplan)
SLVT share            9.6%                            5.7%
channels              --                              11.88 and 11.88 um
chain lengths         845, 846, 846, 846              4172, 4172, 4172, 4173
longest hop           15.8 um                         36.2 um
====================  ==============================  ==============================

Utilization is reported, since its target is a floorplan figure. The bad inputs were a clock
period cut to 600 ps, a missing parasitics file, a raised and a missing IR figure, a DEF with 40%
SLVT, a chain cut by a tenth and a flop moved 45 um. Utilization and channel width have no bad
input of their own.
