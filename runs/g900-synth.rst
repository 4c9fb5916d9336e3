Synthesis of the 900 MHz grade (g900-synth)
===========================================

The grade's first synthesis at 1,111 ps ran with ``make GRADE=900``. The top's first try read no
constraints at all: its mode file sources the released grade's files from ``constraints/top``,
which synthesis may not read unless told, so it built for area (FLOW-040: "no path is timed").
Synthesis now may read the whole constraints folder, and the figures below are from the runs
after that fix, on commit 6ca3e69 with the tile's final port split.

=====================================  ==============  ==============  ==============
figure                                 1.0 at 1.25 ns  1.1 at 1.25 ns  grade at 1.111
=====================================  ==============  ==============  ==============
tile cells                             14,666          (tile of 1.0)   15,116
tile cell area (um2)                   2,382.7                         2,432.8 (+2.1%)
tile cells at the floorplan (um2)      2,629.3                         2,679.4 (+1.9%)
tile start utilization                 57.9%                           58.96%
top cells                              71,935          68,905          70,797
top cells at the floorplan (um2)       11,897                          11,867 (-0.3%)
centre start utilization               53.6%                           53.5%
top worst slack, estimate (ps)         -159.2          -150.7          -383.2
top TNS, estimate (ps)                 -143,220        -73,332         -194,003
=====================================  ==============  ==============  ==============

The floorplan figures count the scan flops that replace the plain ones, as the start
utilization does. The top's own area is read there, because the area that synthesis prints for
the top (37,840.3 and 38,431.7 um2) also holds the SRAMs and the eight tiles' views, and the
grade's larger tiles make most of its difference.
The slacks are the synthesizer's own, with ideal clocks and wires by fan-out, before any repair.
Its layout estimate calls each clock met (FLOW-040: 5 ps to spare at 1.25 ns, 4 ps for the
grade).

Why 1.1 has 3,030 fewer cells than 1.0
--------------------------------------

Revision 1.1 only adds logic (six registers, their ORs and a read decode), yet its RTL
synthesizes to 68,905 cells where 1.0's gives 71,935 (sign-off counts 68,789 and 71,779, with
buffers and ties aside). ``scripts/unit_cells.py`` assigns every gate of a flat netlist to the
unit of the first register that it feeds, since the flat netlist keeps module names only in
register names. The largest units:

==========================  ======  ======  ======  ======  ========================
unit                        1.0     1.1     change  grade   area 1.0 / 1.1 / grade
                                                            (Liberty units)
==========================  ======  ======  ======  ======  ========================
``u_core.u_isolation``      9,869   9,333   -536    9,569   1,262 / 1,246 / 1,260
``u_core.u_ca_linker``      8,944   8,366   -578    8,846   1,215 / 1,194 / 1,219
``u_core.u_strip_check``    8,691   8,135   -556    8,190   1,303 / 1,285 / 1,291
``u_core.u_cand_out``       8,319   8,047   -272    8,186   1,289 / 1,256 / 1,267
``u_core.u_seed_dispatch``  6,811   6,670   -141    6,872   1,072 / 1,062 / 1,071
``u_core.u_phi_sweep``      4,465   4,216   -249    4,430   640 / 616 / 623
three doublet builders      12,340  11,850  -490    12,341  1,864 / 1,834 / 1,885
``u_regs``                  1,488   1,445   -43     1,487   216 / 216 / 217
whole top                   71,912  68,882  -3,030  70,774  10,680 / 10,524 / 10,649
==========================  ======  ======  ======  ======  ========================

The cells went from units that the change does not touch (isolation, linker, strip check,
builders), and their area fell only 1.5% while their count fell 4.2%. By cell kind, 1.1 has
1,787 fewer inverters, 1,338 fewer AO32, 469 fewer AND2 and 414 fewer OR2, and more of the larger
AO332, OAI22, AOI21 and OA22. The synthesizer optimizes the flat design as a whole, and the added
loads on the drop counters' nets moved its timing estimate (TNS -143 ns to -73 ns) and with it
the choice of cells across the centre: fewer and larger gates for much the same area. No logic
was lost, since sign-off's equivalence check proves each netlist equal to its RTL (equiv passes
at dtf_top and dtf_top_eco1). The grade, from the same RTL as 1.1 at the shorter period, sits
between the two (70,797 cells), with its extra area in the isolation, linker and builder units
that hold its longest paths.

The start utilization depends on area, not on cell count. The grade's top needs 30 um2 less than
1.0's, so the centre starts at 53.5%. The tile grew by 2.1% in logic area, more than the 1.7%
that the plan allowed for, and starts at 58.96%, 0.04 points inside the floorplan check's band.
