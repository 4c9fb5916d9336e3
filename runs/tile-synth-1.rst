Tile trial synthesis (tile-synth-1)
===================================

The first synthesis of ``dtf_tile`` on its full RTL, at the default ``FIT_MULTIPLIERS`` = 12, with the
mission clock of 1,250 ps at the slow corner and all three thresholds. Registers keep their RTL names
and polarity, and the clock gates of the RTL are kept.

=========================  ===============  ==============  ==============
figure                     plan             tile-synth-1    tile-synth-2
=========================  ===============  ==============  ==============
cells                      24,000           13,758          14,666
registers                  --               3,167           3,383
cell area                  3,120 um2        2,243 um2       2,383 um2
SLVT share                 at most 32%      8.7%            8.8%
slack, ideal clocks        --               -73 ps          -87 ps
=========================  ===============  ==============  ==============

The tile comes in well under its estimate, so ``FIT_MULTIPLIERS`` stays at 12 and nothing is added.
The planned size is corrected to about 15,000 cells (0.16 um2 a cell) and the outline shrinks with
it. M = 16 would add multipliers that no crossing can feed, and M = 8 is only for a tile far above
its estimate. tile-synth-2 is the same check after the multipliers gained a pipeline register, and
confirms it.

The slack above is taken with ideal clocks and wires by fan-out alone, before any repair, and
synthesis's own estimate of the layout puts the clock as met in both runs. The latest paths are
inside the split multipliers of the fit units, from an operand register into
``u_engine.g_unit[N].u_multiplier.partial_low``, ``partial_middle`` and ``partial_high``. Placement
and repair close them (tile-place-2).

Not checked here: the equivalence of the synthesized netlist with the RTL, which is proved on the
placed netlist instead.
