The released layouts at 900 MHz (g900-baseline)
================================================

Before laying out the 900 MHz grade we timed the layouts of release 1.0, rebuilt by make at
commit 1e09ede, at the grade's clock. The sign-off command timed each level with its own
parasitics under the grade's configurations, pointed at the released build folders::

    signoff run -j 4 signoff/dtf_tile_900.toml -D build=<1.0 build>/tile --only timing \
      --out build/signoff/baseline_tile_900
    signoff run -j 4 signoff/dtf_top_900.toml -D build=<1.0 build>/top -D tile_build=<1.0 build>/tile \
      -D tile_views=<1.0 build>/tile/final/views --only timing --out build/signoff/baseline_top_900

The tile run used a provisional port split of 780 ps outside, since the split itself was still
to be measured. The classes below come from ``scripts/path_classes.tcl`` on the netlists and
slow-corner parasitics that these runs wrote, and the flat figures from ``make flat-timing`` with
``FLAT_CONSTRAINTS=constraints/top_900`` on the same files.

Verdicts
--------

::

    SIGNOFF FAIL dtf_tile_900 (not signed off): 7 passed; failed: slack
      fail setup/func/SS: -0.10698 ns (at least 0), u_engine.g_unit[8].unit_b[8]$_DFF_P_/QN to
        u_engine.g_unit[8].u_multiplier.partial_middle[22]$_DFF_P_/D; 216 of 6817 endpoints miss
    FAIL  slack        88 of 96 items passed
      fail setup/func/SS: -0.50656 ns (at least 0), scan_lockup_4049_0/Q to u_core.u_isolation.total[163]$_SDFF_PP0_/SI
      fail min_period/func/SS: -0.024204 ns (at least 0), u_tile0/clk
      fail setup/bist/SS: -0.087425 ns (at least 0), u_core.u_bank_state.elapsed[12]$_SDFFE_PP0P_/QN to
        u_core.u_cand_out.outstanding[23]$_SDFF_PP0_/D; 312 of 34946 endpoints miss

The top's run was stopped once its slack, electrical and corner checks had reported, so its
exception, constraint and SDC audits did not finish and it gave no verdict. Its parasitics and
netlist were complete. Hold passed at both levels (tile +7.1 ps, top and flat +0.8 ps at the fast corner). Shift and the
TAP clock have hundreds of picoseconds to spare.

Two failures are not paths of the design. At 1,111 and 2,500 ps, ``clk`` and ``hclk`` have no
common period, so the timer pairs edges 28 ps apart on the scan hops through the lockup latches
between the two domains (-507 ps). Those hops carry data only while ``scan_en`` is high, which only
the shift mode allows, so the grade's functional, BIST and TAP modes declare them false
(``constraints/top_900/scan_hops.sdc``). The tile's view of 1.0 has a minimum period of 1,135 ps,
its own worst path, which the grade's tile replaces.

Work list
---------

Worst setup slack by class at the slow corner in func mode. The jtag mode gives the same list. In
bist the BIST select is held and the stream inputs leave the BIST compare and the hit-table ports
alone, which leaves ``scan_in[2]`` into a strip-loader flop (-42.4 ps) as its worst input.

============  ================================================  ========  =========
level         class                                             worst     endpoints
                                                                (ps)      missing
============  ================================================  ========  =========
tile          multiplier, operands into the partial products    -107.1    138
tile          multiplier, partial products into the product     -106.2    52
tile          product into the scaled fit results               -106.4    28
tile          port paths (780 ps outside)                       > +50     0
top           control, ``u_bank_state`` into ``u_cand_out``     -88.7     9
top           configuration registers into the builders         -86.2     14
top           doublet builders' group match                     -79.5     232
top           BIST select into the SRAM write pins (func)       -76.9     1
top           hit and strip inputs into the hit-table ports     -58.9     31
top           linker state (``u_ca_linker``)                    -36.7     46
top           strip check                                       -36.1     4
top           stream valids into the BIST compare (func)        -29.8     24
top           candidate output unit                             -22.4     6
top           isolation sums                                    -17.2     5
top           ``hit0_ready`` output                             -8.9      1
top           SRAM read paths                                   > +50     0
top           paths into and out of the tiles (1.0 views)       > +50     0
flat          whole engine, slow corner                         -109.6    2,092
============  ================================================  ========  =========

Flat timing read the same classes, led by the tiles' multipliers, with the paths into the tiles
at +42.1 ps (tile 0, the farthest) to +338.7 ps. The clock reached the top's flops 434 to 473 ps
after the port and the tiles' flops 409 to 440 ps after it.

Flight to and from the tile pins
--------------------------------

The tile's budgets count from the mean clock arrival at its registers. ``scripts/tile_flight.tcl``
read, in the flat engine at the slow corner, the latest arrival at each tile input after that
mean arrival, and for each output the time from its latest required arrival to the end of the
cycle less the uncertainty that the tile's own check takes. The worst tile of each group:

===========================================  =========  ==============
pin group                                    outside    tile
                                             (ps)
===========================================  =========  ==============
``seed_valid``, ``seed_data``                880.3      0 (west end)
``rst_n``                                    830.1      7 (east end)
``cfg_valid``, ``cfg_addr``, ``cfg_data``    793.3      7
``seed_credit``                              647.0      0
``res_valid``, ``res_data``                  447.9      0
``tile_id``, ``scan_in``                     not timed  held constant outside shift
===========================================  =========  ==============

The first grade tile (tile900-timing-1) used 173 ps from its seed pins to their registers, 169
from ``rst_n``, 180 from the configuration pins, 194 from its credit register to ``seed_credit``
and 186 to the result pins. The split that the specification derives from these two tables
leaves each side a margin: seeds 890 ps outside, ``rst_n`` 870, configuration, ``tile_id`` and
``scan_in`` 840, ``seed_credit`` 760 and results 660.
