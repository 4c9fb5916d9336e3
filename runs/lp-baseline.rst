The layouts of 1.1 under the power-recovered part's configurations (lp-baseline)
================================================================================

Before implementing the power-recovered part we measured the released 800 MHz layouts under its
two sign-off configurations: the tile of 1.0 (unchanged in 1.1) and the top of 1.1 after its
metal-only change, both as ``make signoff-800`` builds them. The configurations set no power key
of their own; the bench, window, mode and corner come from the locked limits, and the top reads
the bump sources of the released bump file. Commands, from the project root::

    signoff run -j 4 signoff/dtf_tile_lp.toml -D build=build/tile --only power \
      --out build/signoff/lp_baseline_tile
    signoff run -j 4 signoff/dtf_tile.toml --out build/signoff/dtf_tile
    signoff run -j 6 signoff/dtf_top_lp.toml -D build=build/eco1 -D tile_build=build/tile \
      -D tile_views=build/tile/final/views -D tile_report=build/signoff/dtf_tile/report.json \
      --only power --out build/signoff/lp_baseline_top

The top counts a tile at its own run's figure only when that run passed on the same layout, so the
top's measurement reads the whole run of the released tile under its own configuration (SIGNOFF
PASS, 28 checks, 8.9192 mW). A first top run that pointed at the tile's power-only run counted no
tile and read 72.03 mW, the top's own cells and SRAMs alone.

Figures
-------

::

    dtf_tile_lp on the tile of 1.0:   figures: power_mw=8.9192
    dtf_top_lp on the top of 1.1:     figures: power_mw=143.38

Both equal release 1.1 (8.919 and 143.4 mW), so the part's configurations measure exactly as the
released ones do.

Where the power goes
--------------------

``scripts/power_split.py`` sorts sign-off's per-instance table (``power/instances.tsv``) by cell
class and by unit, from the cell names and the names that the layout steps give their cells. The
top's table holds its own cells and the SRAMs at their Liberty power. The tiles (8 x 8.919 mW) and
the specification's SRAM figures (20.4 mW) come on top of it.

========================  ========  ==========  ========  ==========
class                     tile      tile        top       top
                          cells     mW          cells     mW
========================  ========  ==========  ========  ==========
flops                     3,397     3.468       16,852    10.297
clock tree                340       1.352       1,245     5.422
combinational cells       8,497     2.798       38,178    0.980
inverters                 2,731     0.598       14,323    0.509
slew and load repair      213       0.338       8,810     2.458
timing repair             243       0.210       16,774    1.713
hold buffers              594       0.037       4,404     0.187
port buffers              122       0.073       596       0.017
clock gates               47        0.042       132       0.240
SRAMs (Liberty)           \-        \-          13        29.768
leakage, all classes                0.016                 1.796
========================  ========  ==========  ========  ==========

The tile's leaf buffers take 1.097 mW of its tree (302 leaves, 141 of them on the scan enable
tree, which draws almost nothing),
the top's 4.404 mW (1,101 leaves). The twelve multipliers take 5.6 mW of the tile. At the top the
strip check is the largest unit of logic (3.99 mW), 1.53 mW of it in slew and load buffers, then
the CA linker (2.03 mW) and the seed dispatch (1.77 mW). The slew buffers at the top hang from
2,345 drivers, mostly SRAM read ports and wide OR gates, a few buffers each, so no single net or
setting accounts for them.

The flops' own power and the share of each clock net that their clock pins take are fixed by the
locked RTL: 2.97 + 0.40 mW in the tile and 10.07 + 1.86 mW at the top. What the layout can move is
5.55 mW a tile and 9.93 mW of the top's own logic. The targets ask 0.62 mW of each tile (11% of its
movable part) and, with tiles at 8.3 mW, 1.4 mW of the top's (14%).

Expected saving of each lever
-----------------------------

Recorded from this split before the levers were tried.

=====================================  ==================  ==================
lever                                  tile (mW)           top's own (mW)
=====================================  ==================  ==================
1 synthesis weighed by the workload    0.17 to 0.34        about 0.07
2 repair buffering                     about 0.05          0.4 to 0.9
3 clock trees                          0.25 to 0.30        0.9 to 1.2
4 recovery after routing               0.05 to 0.10        0.1 to 0.2
5 clock gates from synthesis           under 0.05          not estimated
=====================================  ==================  ==================

Synthesis moves the combinational cells and inverters (3.40 mW in the tile, 1.49 at the top); 5 to
10% of that is the usual gain of mapping for switched capacitance at a fixed area. The tile's
repair buffers are few. The top's 4.36 mW of repair and hold buffers are mostly placed for slew on
long nets, which must stay, so only a tenth to a fifth is expected to go. Each tree's buffers and
wires, less the fixed clock pins, are 0.95 mW in the tile and 3.56 mW at the top; fewer and
smaller leaf buffers should save a quarter to a third of that. Recovery gives up the setup slack
above the margin that the top's flat timing needs (about 25 ps in the tile). Clock gating pays only
where registers hold for many cycles, and the tile's multiplier registers load every cycle of the
workload.
