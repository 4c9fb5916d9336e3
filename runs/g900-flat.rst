Flat timing against the tile's own sign-off, 900 MHz grade (g900-flat)
=========================================================================

In run release-2.0b the flat timing of both levels put its worst setup path inside tile 4 at
+5.8 ps, while the tile's own sign-off read +20.8 ps. At 800 MHz flat timing had been the kinder
figure, so we read the path in both set-ups to find out whether the tile's block context (the
clock at its ``clk`` pin, its input slews, its derates) is kinder than the chip's. It is not.

We took the layouts of release-2.0b (commit 3e094e1) and timed one pair at the slow corner in func
mode: ``u_engine.u_phi0_delay.g_stage[1].held[2]`` to ``u_engine.strip_bins[23]``, with full clock
expansion. The tile alone was set up as sign-off times it (final netlist, parasitics, the grade's
tile constraints, propagated clock, 0.95/1.05 derates). Flat timing ran the project's script on
the same netlists and parasitics under two timers: the router's, which the flat check uses, and
OpenROAD's, which sign-off uses.

==========================================  ============  =============  =====  ==========  =======
set-up, times in ps                         launch clock  capture clock  CRPR   data Q->D   slack
==========================================  ============  =============  =====  ==========  =======
tile alone, OpenROAD (as sign-off)          190.5         162.9          19.8   803.8       +121.0
flat, OpenROAD                              409.2         355.0          46.5   803.8       +121.0
flat, router's timer, tied-input model off  430.7         373.7          49.4   803.9       +120.9
flat, router's timer as the check runs it   430.7         373.7          49.4   919.0       +5.8
==========================================  ============  =============  =====  ==========  =======

The clock context is the same in every row. After CRPR the launch is 7.8 ps later than the
capture for the tile alone and 7.6 to 7.7 ps in the chip. The slew at the tile's first clock
buffer is 46.1 ps alone and 38.7 ps in the chip, so the tile's own constraints are the harsher
there. Uncertainty, derates, corner and every stage's load and slew agree.

The 115 ps come from the delay calculation. The router's timer by default times the inputs of a
gate that carry one signal as switching together, and sign-off's timer has no such model. The
synthesized netlist ties inputs together on several cells of this path, for example
``AO32x1 _17628_`` with A2 and A3 on one net and ``OA332x1 _17631_`` with A1, B1 and C1 on one
net. With the model, those cells grow by 11 to 16 ps each and the carry chain of seven full adders
behind them by 83 ps:

=========================================  ==========  ======================  =====================
stage, delay in ps                         sign-off's  router's, model off     router's, model on
=========================================  ==========  ======================  =====================
``_17628_`` AO32x1 (A2 = A3)               81.2        81.2                    96.9
``_17631_`` OA332x1 (A1 = B1 = C1)         66.2        66.2                    78.1
seven FAx1, CI to CON                      298.0       298.1                   381.1
``_17660_`` AO331x1 (A2 = A3, A1 = B1)     50.0        50.0                    53.8
=========================================  ==========  ======================  =====================

Without the model, flat timing's worst setup is +31.7 ps on ``u_tile1``'s multiplier
(``partial_low[23]``), and the tile alone gives that endpoint +31.7 ps too. The tile's own worst,
+20.8 ps, is a port path (``seed_data[4]`` against its 890 ps input budget), and in the chip the
paths into the tiles have +99.2 ps or more. Flat hold is +6.8 ps on a top-level path (BIST into
an SRAM port's scan input), and inside tile 4 the worst hold pair reads +8.6 ps flat against
+8.7 ps alone. The model does not move hold.

So the tile's own sign-off is already the conservative level for everything sign-off's timer
models, and the tile's constraints stay as they are. No layout changed. The flat check keeps the
router's default, which is the harsher of the two, and its +5.8 ps is recorded as that timer's
figure.

What went unchecked
-------------------

* Why the tied-input model slows the full-adder chain only in the flat session. Timed alone under
  the router's timer, the same pair loses 16 ps to the model, not 115 ps. Linking the tile alone
  with its hierarchy and widening its clock windows did not bring out the difference.
* Whether silicon switches tied inputs as the router's timer assumes. Sign-off does not model it
  at either level or grade.
* The 800 MHz flat runs were not timed again with the model off.
* Only func mode was compared stage by stage, and only tile 4's pair and the flat worst paths.
  OpenROAD's flat run at the fast corner was not finished.
