First whole sign-off of the power-recovered part (lp-closure-1)
================================================================

With the settings chosen in run lp-levers we built both levels to GDS in the working build and ran
the sign-off command on each, the tile first, then the own checks that read the sign-off outputs::

    make GRADE=lp THREADS=4 tile-backend
    signoff run -j 4 signoff/dtf_tile_lp.toml --record --out build/signoff/dtf_tile_lp
    make GRADE=lp THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record top-backend top-signoff
    make GRADE=lp THREADS=4 gatesim handoff flat-timing checks-selftest

Verdicts
--------

::

    SIGNOFF PASS dtf_tile_lp: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dtf_top_lp: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's power check counted each tile at the 8.239 mW of the tile's run. The gate-level runs
passed (shift through the tile's 4 and the top's 36 chains, reset at 1.25 ns with ``DROPPED``,
BIST from AHB and from the TAP naming a fault in each macro kind), as did every bad-input case of
``make GRADE=lp checks-selftest``, among them the summed drop refusing the released tile's report
beside the part's top.

Flat timing failed hold at the fast corner in every mode::

    hold           FAIL  func fast: WNS -1.4 ps, TNS -6.1 ps, 8 endpoints missing, worst hit2_data[20] to u_core.table_write_data[148]$_DFF_P_/D
    setup          pass  func slow: WNS 34.9 ps, TNS 0.0 ps, 0 endpoints missing, ...

These are the stream inputs into the hit tables' write-data registers, the path of finding 27.
The flat check counts the inputs from a reference that includes the tile registers, 9.8 ps earlier
than the top's own, and the top's ECO padded hold to 8 ps by its own timer, so the flat reading
lands near -2 ps. In 1.0 and 1.1 the same path read +0.8 and +0.6 ps by the luck of the hold
buffers placed. The fix pads hold to 14 ps in the part's ECO stage (``eco_hold_margin`` in
``flow/top/settings_lp.tcl``), which the released grades leave at 8 ps. Run lp-closure-2 signs
off the result.

Figures
-------

===========================  ===============  ===============  ===============  ===============
figure                       tile of 1.1      dtf_tile_lp      top of 1.1       dtf_top_lp
===========================  ===============  ===============  ===============  ===============
power, sign-off              8.919 mW         8.239 mW         143.38 mW        136.62 mW
setup slack, slow            +25.4 ps         +43.5 ps         +50.8 ps         +32.1 ps
hold slack, fast             +7.1 ps          +6.5 ps          +6.7 ps          +3.9 ps
static IR drop, worst rail   0.27%            0.33%            1.37%            1.36%
cells at synthesis           14,666           15,360           68,884           71,956
cells as placed              16,333           16,939           102,151          99,305
cell area (um2)              2,824.9          2,839.9          14,924.9         14,598.9
clock skew / slew            --               10.8 / 46.0 ps   --               39.0 / 48.9 ps
===========================  ===============  ===============  ===============  ===============

The summed drop at 1.25 times the power is 2.110% (VDD) and 1.990% (VSS) by
``scripts/ir_sum.py`` on the two reports. Coverage of the top is 98.3% of lines and 94.8% of
branches, with 30 of 30 mutants and 19 of 20 control mutants caught. The tile catches 28 of 30 and
20 of 20 with 100% coverage.

Power by class
--------------

From sign-off's per-instance tables (``scripts/power_split.py``), against the baseline (run
lp-baseline). The top's figures are its own cells; the tiles and the SRAMs' fixed figures come on
top.

=====================  ============  ============  ============  ============
class (mW)             tile, 1.1     tile, lp      top, 1.1      top, lp
=====================  ============  ============  ============  ============
flops                  3.468         3.586         10.297        10.278
clock tree             1.352         0.947         5.422         4.372
combinational cells    2.798         2.640         0.980         0.971
inverters              0.598         0.593         0.509         0.546
slew and load repair   0.338         0.169         2.458         2.352
timing repair          0.210         0.124         1.713         1.476
hold buffers           0.037         0.045         0.187         0.167
port buffers           0.073         0.069         0.017         0.016
clock gates            0.042         0.063         0.240         0.301
all                    8.919         8.239         21.86 (own)   20.55 (own)
=====================  ============  ============  ============  ============

The clock trees gave most of the saving (0.41 mW a tile, 1.05 mW at the top), against the 0.25 to
0.30 and 0.9 to 1.2 mW expected. In the tile synthesis and pricing took 0.16 mW off the
combinational cells and 0.26 mW off the repair buffers, while the flops' data outputs switch a
little more load (+0.12 mW). At the top the repair buffers gave 0.34 mW, under the 0.4 to 0.9 mW
expected, since most of them drive long nets that need them.
