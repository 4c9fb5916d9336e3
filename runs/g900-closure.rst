Closure of the 900 MHz grade (g900-closure)
===========================================

The work list of g900-baseline had the tile's multiplier stage 107 ps short and the top's control,
configuration, builder and port classes 59 to 89 ps short at 1,111 ps. We used the levers of the
plan in its order and judged each attempt at placement before routing it. Synthesis at the
grade's period with all three thresholds closed every class, so the later levers (placement
settings, useful skew, threshold recovery) were not needed. All runs used four threads.

Attempts
--------

Slack is the flow's own at the slow corner (setup) and the fast one (hold), in func, the worst
mode: on placement estimates with ideal clocks after placement, at the route stage's report
(the tile's on global routes, the top's before its ECO stage), and on the final wires. SLVT is
the share of the level's cells in the final layout.

=========  =========================================  ===========  ===========  ===========  ======
attempt    change                                     placement    routed       final        SLVT
                                                      setup (ps)   (ps)         setup/hold   final
=========  =========================================  ===========  ===========  ===========  ======
tile-1     synthesis at 1,111 ps, provisional port    +59.9        +38.5/+9.1   +46.9/+8.7   17.4%
           split of 780 ps outside
tile-2     port split of the specification (seeds     +44.9        +14.7/+9.0   +19.8/+8.7   9.6%
           890 ps outside)
top-1      synthesis read no constraints (see         -145.4       stopped      --           --
           g900-synth) and built for area
top-2      synthesis at 1,111 ps                      -134.0       not routed   --           --
top-3      tile-2's views, scan hops between clk      +21.0        +4.4/-2.4    +33.7/+7.9   8.3%
           and hclk false outside shift
top-4      the released top's 66 spare groups         -74.4        -33.1/+0.3   +27.8/+7.7   7.7%
top-5      scan enable tree held at the tree          -74.4        -23.1/+0.5   +11.8/+8.0   5.0%
           builder's sizes
top-6      scan hops bounded by one core period       -74.4        -8.1/+0.9    +31.0/+7.7   7.1%
           (release-2.0b)
=========  =========================================  ===========  ===========  ===========  ======

top-2's placement missed only on the scan hops through the lockup latches between clk and hclk,
which the timer paired with edges 28 ps apart because the two clocks line up only every 2.78 us
(g900-baseline). Those hops carry data only in shift, so top-3 declared them false in the other
modes, and nothing else missed. top-3 passed sign-off's slack check (96 of 96 items, run
top900-timing-3) and flat timing (+5.8 ps setup, +7.2 ps hold).

top-4 changed only the spare count, from the 65 groups that the grade's own cell count gives to
the released top's 66, whose places then equal those of 1.0 cell for cell. The placement came
out different enough to show a new worst path at each stage: the reset into tile 0 (-74.4 ps at
placement, mended by the tree stage's repair) and the configuration registers into tile 7
(-33.1 ps on the routed wires, mended by the ECO stage). The final layout has no class within
27 ps:

==================================================  ===========
class, final layout of top-4, func                  worst setup
==================================================  ===========
``u_seed_dispatch`` into the quadruplet drop count  +27.8 ps
candidate output unit                               +33.0 ps
doublet builders                                    +42.6 ps
linker state                                        +43.3 ps
hit and strip inputs                                +43.7 ps
configuration registers into the builders           +44.2 ps
control (``u_bank_state`` into ``u_cand_out``),     > +60 ps
SRAM reads and writes, tile pins, BIST compare
==================================================  ===========

top-4's whole sign-off run (top900-signoff-1) failed its electrical check on five pins of the
scan enable tree, 338 ps of slew against 320 at the slow corner, with everything else that it
reached passing but for the listed miss of ``test=dropped``. The tree builder gives that tree
BUFx4 and BUFx8 cells, and the repairs after it had sized its upper levels down to BUFx2, since
every mode but shift holds ``scan_en`` constant and sees no slack on it. The flow's own timing
read 44 ps at those pins. top-5 holds the tree's 570 buffers at the builder's sizes
(``enable_tree_fixed`` in the grade's settings), which changed the tree stage onwards. We checked
it by running the tree, route, ECO and finish stages on top-4's placement in a scratch folder and
sign-off's electrical and slack checks on the result (25 of 25 and 96 of 96 items), before the
first clean-clone run (release-2.0a) rebuilt it. That run's final layout equals the scratch one byte for
byte.

top-5 was built by the first clean clone of the release (release-2.0a), whose sign-off failed the crossing and
exception audits on the scan hops between ``clk`` and ``hclk``: the crossing check takes only a
``set_max_delay`` as a crossing's bound, and top-3 to top-5 had declared the hops false. top-6
bounds them by one core period from the lockup latch instead. The tree stage's repair then sees
those three paths as timed and made other choices, so the layout differs from the tree stage on
(+3.0 ps at the tree stage against +21.4 ps for top-5), and the ECO stage closed it at +31.0 ps.

The class table comes from ``scripts/path_classes.tcl`` on the final database and the flow's
parasitics, on top-4. The SLVT share stayed far under the 32% bound at both levels, so no
recovery of SLVT cells to LVT or RVT was needed for the share.
