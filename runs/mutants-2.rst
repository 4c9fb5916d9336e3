Tile mutants with the tile unit bench (mutants-2)
=================================================

The tile's mutant check stood at 22 of 30 (17 of 20 in control logic) with the top's bench
alone, because the top sees a tile only through candidates and ``z0`` sits at its clamp in 86%
of the fits of the top's cases. The survivors lay in the configuration write selects, two
clamps of ``fit_engine.sv``, the hit-gate enables of ``seed_buffers.sv`` and bit 0 of a partial
product.

The tile got a unit bench of its own, ``tests/tile/tile_unit_tb.sv``, listed as an extra bench
in ``signoff/dtf_tile.toml``. Its cases (``tests/cases/tile_unit/``) come from the reference
model through ``model/gen_cases.py tile_unit``. It writes every configuration register through
both selects, puts sums of products on the rounding edge, crosses every clamp and compares each
result beat with the model. It was seen to fail with ``+flip_expected=700``::

    BENCH FAIL at 4938.125 ns: result beat 700 is fffffd2b0448, expected fffffd2b0449

===========================  ===========  =================
benches                      all (of 30)  control (of 20)
===========================  ===========  =================
top bench alone              22           17
top and unit bench           28           20
same, ``--seed 2``           28           20
===========================  ===========  =================

The two survivors of the default draw cannot be reached by a legal input. One makes a seed
register load on every beat after the last, which the credit rule never allows. The other moves
the ``kink`` clamp from 32767 to 32765, and ``kink`` leaves the tile only through ``chi2``,
which saturates at 511 for both. A release counts the design's own bench alone, and there the
figure stays at 22 of 30. The whole tile sign-off run that followed passed (tile-signoff-2).
