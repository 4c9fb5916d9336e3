Sign-off report excerpts
========================

Short excerpts of the whole sign-off runs of the release run release-1.1 (commit c9e5ae8,
2026-12-23): ``dtf_tile`` and ``dtf_top`` of release 1.0, rebuilt, and ``dtf_top_eco1`` of
revision 1.1. They are copied from the command's output and report: long items are cut at 150
characters, except the mutant items, whose tables are named in full by their path from the
project's root, and a path into the build folder is written from the project's root. The full
reports stay in the build folder. The excerpts of release 1.0 are in this file at commit 8002095.

Tile
----

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    N/A   macros       the layout holds no macro
    PASS  placement    4 of 4 items passed, 12 s
    PASS  size         2 of 2 items passed, 23 s
    PASS  structure    7 of 7 items passed, 24 s
    PASS  design       14 of 14 items passed, 31 s
    PASS  equiv        5 of 5 items passed, 61 s
    PASS  lvs          7 of 7 items passed, 69 s
    PASS  grid         7 of 7 items passed, 90 s
    PASS  crossings    6 of 6 items passed, 117 s
    PASS  parasitics   3 of 3 items passed, 160 s
    PASS  routing      6 of 6 items passed, 160 s
    PASS  electrical   25 of 25 items passed, 160 s
    PASS  slack        60 of 60 items passed, 161 s
    PASS  corners      17 of 17 items passed, 161 s
    PASS  coverage     3 of 3 items passed, 162 s
    PASS  gatesim      6 of 6 items passed, 211 s
    PASS  bench        6 of 6 items passed, 215 s
    PASS  power        3 of 3 items passed, 270 s
    PASS  ir           2 of 2 items passed, 304 s
    PASS  exceptions   3 of 3 items passed, 308 s
    PASS  constrained  33 of 33 items passed, 308 s
    PASS  clocks       20 of 20 items passed, 309 s
    PASS  sdc          38 of 38 items passed, 309 s
    PASS  drc          3 of 3 items passed, 323 s
    PASS  mutants      2 of 2 items passed, 325 s
    PASS  rtl          6 of 6 items passed, 429 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dtf_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Selected items::

    slack        setup/func/SS          0.025442 ns (at least 0), scan_in[1] to u_engine.g_unit[7].u_multiplier.partial_high[20]$_DFF_P_/SI
    slack        output_setup/func/SS   0.067208 ns (at least 0), seed_credit$_SDFF_PP0_/QN to seed_credit
    slack        hold/func/FF           0.007125 ns (at least 0), u_seeds.g_buffer[0].g_hit[6].value[18]$_DFF_P_/QN to seed_valid_pin$_SDFF_PP0_/SI
    slack        output_hold/func/FF    0.04316 ns (at least 0), res_data[42]$_SDFF_PP0_/QN to res_data[42]
    clocks       slew/func/TT           27.578 ps (at most 60), u_engine.g_unit[0].unit_a[15]$_DFF_P_/CLK; 0 of 3387 pins over
    ir           drop/VDD               0.26314 % (at most 0.4), 1.84 mV at clkbuf_leaf_2__03386_ (11.394, 26.19)
    ir           drop/VSS               0.26943 % (at most 0.4), 1.89 mV at clkbuf_leaf_31_clk (10.584, 25.92)
    power        total                  8.919 mW on the run test=workload,case=workload, mode func, corner TT
    mutants      all                    93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent); see build/signoff/dtf_tile/mutants/mutants.csv
    mutants      control                100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
    coverage     lines                  100 % (at least 90), 209 of 209 covered
    coverage     branches               100 % (at least 90), 74 of 74 covered
    size         cells                  14661 cells (at most 22500), buffers and ties aside; 15000 planned
    goals        die_area_um2           4857.4 (at most 4860)

Top, release 1.0
----------------

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 43 s
    PASS  design       14 of 14 items passed, 45 s
    PASS  structure    7 of 7 items passed, 58 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        16 of 16 items passed, 109 s
    PASS  placement    4 of 4 items passed, 190 s
    PASS  coverage     3 of 3 items passed, 238 s
    PASS  equiv        6 of 6 items passed, 443 s
    PASS  lvs          7 of 7 items passed, 610 s
    PASS  crossings    12 of 12 items passed, 731 s
    PASS  grid         7 of 7 items passed, 819 s
    PASS  rtl          7 of 7 items passed, 928 s
    PASS  gatesim      22 of 22 items passed, 938 s
    PASS  parasitics   3 of 3 items passed, 1652 s
    PASS  electrical   25 of 25 items passed, 1653 s
    PASS  slack        96 of 96 items passed, 1660 s
    PASS  corners      17 of 17 items passed, 1660 s
    PASS  power        5 of 5 items passed, 1670 s
    PASS  mutants      2 of 2 items passed, 1963 s
    PASS  drc          3 of 3 items passed, 2036 s
    PASS  macros       19 of 19 items passed, 2751 s
    PASS  ir           2 of 2 items passed, 3001 s
    PASS  routing      6 of 6 items passed, 3420 s
    PASS  exceptions   3 of 3 items passed, 4259 s
    PASS  clocks       44 of 44 items passed, 4260 s
    PASS  constrained  33 of 33 items passed, 4260 s
    PASS  sdc          40 of 40 items passed, 4261 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dtf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Selected items::

    slack        setup/func/SS          0.051575 ns (at least 0), u_core.u_bank_state.elapsed[12]$_SDFFE_PP0P_/QN to u_core.u_cand_out.outstanding[23]$_SD
    slack        output_setup/func/SS   0.15145 ns (at least 0), u_reset_stretch.rst_n_out$_DFFE_PN0P_/QN to hit0_ready
    slack        hold/func/FF           0.006753 ns (at least 0), u_mbist.byte_all[45]$_DFF_P_/QN to u_core.g_hit_table[5].u_port.rdata[10]$_DFFE_PP_/SI
    slack        output_hold/func/FF    0.0605 ns (at least 0), u_core.u_cand_out.cand_data[44]$_SDFFE_PP0P_/QN to cand_data[44]
    clocks       slew/func/TT           35.374 ps (at most 60), u_core.u_strip_loader.g_buffer[1].g_word[16].bits[12]$_SDFF_PP0_/CLK; 0 of 16789 pins over
    ir           drop/VDD               1.3683 % (at most 2), 9.58 mV at u_hit_table_L0b.u_mem (351.098, 19.44)
    ir           drop/VSS               1.2616 % (at most 2), 8.83 mV at u_hit_table_L2b.u_mem (351.098, 42.816)
    power        total                  143.4 mW on the run test=workload,case=workload, mode func, corner TT
    mutants      all                    100 % (at least 85), 30 of 30 caught (0 others proved equivalent, 1 set aside)
    mutants      control                95 % (at least 70), 19 of 20 caught (0 others proved equivalent); see build/signoff/dtf_top/mutants/mutants.csv
    coverage     lines                  98.19 % (at least 90), 1573 of 1602 covered; not rtl/core/cand_out.sv:276, rtl/core/cand_out.sv:277, rtl/core/cand
    coverage     branches               94.651 % (at least 90), 637 of 673 covered; not rtl/core/cand_out.sv:271 (cond_then), rtl/core/cand_out.sv:276 (el
    size         cells                  71779 cells (at most 1.05e+05), buffers and ties aside; 70000 planned
    goals        die_area_um2           87488 (at most 87500)

Top, revision 1.1
-----------------

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    PASS  size         2 of 2 items passed, 62 s
    PASS  structure    7 of 7 items passed, 103 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        17 of 17 items passed, 152 s
    PASS  design       14 of 14 items passed, 190 s
    PASS  placement    4 of 4 items passed, 238 s
    PASS  coverage     3 of 3 items passed, 401 s
    PASS  frozen       14 of 14 items passed, 527 s
    PASS  equiv        6 of 6 items passed, 527 s
    PASS  crossings    12 of 12 items passed, 735 s
    PASS  gatesim      24 of 24 items passed, 1168 s
    PASS  grid         7 of 7 items passed, 1174 s
    PASS  lvs          7 of 7 items passed, 1298 s
    PASS  rtl          7 of 7 items passed, 1413 s
    PASS  power        5 of 5 items passed, 1824 s
    PASS  parasitics   3 of 3 items passed, 1907 s
    PASS  electrical   25 of 25 items passed, 1908 s
    PASS  slack        96 of 96 items passed, 1914 s
    PASS  corners      17 of 17 items passed, 1914 s
    PASS  mutants      2 of 2 items passed, 1936 s
    PASS  macros       19 of 19 items passed, 2049 s
    PASS  ir           2 of 2 items passed, 2163 s
    PASS  drc          3 of 3 items passed, 2235 s
    PASS  routing      6 of 6 items passed, 3748 s
    PASS  exceptions   3 of 3 items passed, 4575 s
    PASS  constrained  33 of 33 items passed, 4575 s
    PASS  clocks       44 of 44 items passed, 4575 s
    PASS  sdc          40 of 40 items passed, 4576 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dtf_top_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

Selected items::

    slack        setup/func/SS          0.050791 ns (at least 0), u_core.u_bank_state.elapsed[12]$_SDFFE_PP0P_/QN to u_core.u_cand_out.outstanding[23]$_SD
    slack        output_setup/func/SS   0.11794 ns (at least 0), u_reset_stretch.rst_n_out$_DFFE_PN0P_/QN to hit0_ready
    slack        hold/func/FF           0.006733 ns (at least 0), u_mbist.byte_all[45]$_DFF_P_/QN to u_core.g_hit_table[5].u_port.rdata[10]$_DFFE_PP_/SI
    slack        output_hold/func/FF    0.060912 ns (at least 0), u_core.u_cand_out.cand_data[44]$_SDFFE_PP0P_/QN to cand_data[44]
    clocks       slew/func/TT           35.374 ps (at most 60), u_core.u_strip_loader.g_buffer[1].g_word[16].bits[12]$_SDFF_PP0_/CLK; 0 of 16795 pins over
    ir           drop/VDD               1.3683 % (at most 2), 9.58 mV at u_hit_table_L0b.u_mem (351.098, 19.44)
    ir           drop/VSS               1.2617 % (at most 2), 8.83 mV at u_hit_table_L2b.u_mem (351.098, 42.816)
    power        total                  143.4 mW on the run test=workload,case=workload, mode func, corner TT
    mutants      all                    100 % (at least 85), 30 of 30 caught (0 others proved equivalent, 1 set aside)
    mutants      control                95 % (at least 70), 19 of 20 caught (0 others proved equivalent); see build/signoff/dtf_top_eco1/mutants/mutants.csv
    coverage     lines                  98.329 % (at least 90), 1589 of 1616 covered; not build/eco1/src/rtl/core/cand_out.sv:276, build/eco1/src/rtl/core
    coverage     branches               94.83 % (at least 90), 642 of 677 covered; not build/eco1/src/rtl/core/cand_out.sv:271 (cond_then), build/eco1/src
    size         cells                  68789 cells (at most 1.05e+05), buffers and ties aside; 70000 planned
    goals        die_area_um2           87488 (at most 87500)
    frozen       base_layers            0 changes
    frozen       placement              0 changes
    frozen       clock_tree             0 changes
    frozen       layer/M7               0 changes
    frozen       layer/M8               0 changes
    frozen       layer/M9               0 changes
    goals        cells_added            0 (at most 0)
    goals        cells_removed          0 (at most 0)
    goals        cells_moved            0 (at most 0)
    goals        cells_resized          0 (at most 0)

Notes of ``goals`` and ``mutants``::

    note: nets_rerouted = 167, with no bound
    note: survivor 96 (control): build/eco1/src/rtl/core/list_follower.sv:124: 'size == 3'd4' stuck at 0, in the logic of u_core.u_ca_linker.u_inner_follower.group_ready

Release runs
------------

::

    signoff run -j 6 signoff/dtf_tile.toml --release --out build/signoff/dtf_tile_release
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS dtf_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

    signoff run -j 6 signoff/dtf_top.toml --release --out build/signoff/dtf_top_release
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dtf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

    signoff run -j 6 signoff/dtf_top_eco1.toml --release --out build/signoff/dtf_top_eco1_release
    PASS  frozen       14 of 14 items passed, 406 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dtf_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults

Release 2.0, the 900 MHz grade
------------------------------

From the release run (run release-2.0, one ``make signoff-900`` on a clean clone of commit
99a1435, 2026-12-24), ``dtf_tile_900`` and then ``dtf_top_900``, cut and written as above.

Tile of the grade
~~~~~~~~~~~~~~~~~

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   macros       the layout holds no macro
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 11 s
    PASS  size         2 of 2 items passed, 28 s
    PASS  structure    7 of 7 items passed, 29 s
    PASS  design       14 of 14 items passed, 36 s
    PASS  grid         7 of 7 items passed, 59 s
    PASS  equiv        5 of 5 items passed, 68 s
    PASS  lvs          7 of 7 items passed, 74 s
    PASS  crossings    6 of 6 items passed, 222 s
    PASS  routing      6 of 6 items passed, 228 s
    PASS  bench        6 of 6 items passed, 228 s
    PASS  parasitics   3 of 3 items passed, 276 s
    PASS  electrical   25 of 25 items passed, 276 s
    PASS  slack        60 of 60 items passed, 277 s
    PASS  corners      17 of 17 items passed, 277 s
    PASS  power        3 of 3 items passed, 285 s
    PASS  ir           2 of 2 items passed, 330 s
    PASS  gatesim      6 of 6 items passed, 340 s
    PASS  coverage     3 of 3 items passed, 360 s
    PASS  exceptions   3 of 3 items passed, 434 s
    PASS  constrained  33 of 33 items passed, 434 s
    PASS  clocks       20 of 20 items passed, 434 s
    PASS  sdc          38 of 38 items passed, 435 s
    PASS  rtl          6 of 6 items passed, 467 s
    PASS  drc          3 of 3 items passed, 478 s
    PASS  mutants      2 of 2 items passed, 485 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dtf_tile_900: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Top of the grade
~~~~~~~~~~~~~~~~

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 1 s
    PASS  size         2 of 2 items passed, 41 s
    PASS  structure    7 of 7 items passed, 47 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        17 of 17 items passed, 143 s
    PASS  design       14 of 14 items passed, 170 s
    PASS  placement    4 of 4 items passed, 203 s
    PASS  coverage     3 of 3 items passed, 249 s
    PASS  equiv        6 of 6 items passed, 330 s
    PASS  crossings    12 of 12 items passed, 446 s
    PASS  lvs          7 of 7 items passed, 580 s
    PASS  rtl          7 of 7 items passed, 896 s
    PASS  gatesim      24 of 24 items passed, 1726 s
    PASS  grid         7 of 7 items passed, 1853 s
    PASS  parasitics   3 of 3 items passed, 2039 s
    PASS  electrical   25 of 25 items passed, 2040 s
    PASS  slack        96 of 96 items passed, 2047 s
    PASS  corners      17 of 17 items passed, 2047 s
    PASS  power        5 of 5 items passed, 2134 s
    PASS  ir           2 of 2 items passed, 2594 s
    PASS  macros       19 of 19 items passed, 2616 s
    PASS  mutants      2 of 2 items passed, 3108 s
    PASS  drc          3 of 3 items passed, 3125 s
    PASS  exceptions   3 of 3 items passed, 4548 s
    PASS  constrained  33 of 33 items passed, 4548 s
    PASS  clocks       44 of 44 items passed, 4548 s
    PASS  sdc          40 of 40 items passed, 4549 s
    PASS  routing      6 of 6 items passed, 4756 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dtf_top_900: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The release runs on the same build ended::

    SIGNOFF PASS dtf_tile_900: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS dtf_top_900: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Revision 3.0, the power-recovered part
--------------------------------------

From the whole sign-off runs of run lp-closure-2 in the working build (not a release run),
``dtf_tile_lp`` and then ``dtf_top_lp``, cut and written as above.

Tile of the part
~~~~~~~~~~~~~~~~

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    N/A   macros       the layout holds no macro
    PASS  placement    4 of 4 items passed, 10 s
    PASS  size         2 of 2 items passed, 23 s
    PASS  design       14 of 14 items passed, 24 s
    PASS  structure    7 of 7 items passed, 25 s
    PASS  lvs          7 of 7 items passed, 69 s
    PASS  grid         7 of 7 items passed, 85 s
    PASS  routing      6 of 6 items passed, 117 s
    PASS  equiv        5 of 5 items passed, 182 s
    PASS  crossings    6 of 6 items passed, 196 s
    PASS  bench        6 of 6 items passed, 304 s
    PASS  parasitics   3 of 3 items passed, 394 s
    PASS  electrical   25 of 25 items passed, 395 s
    PASS  corners      17 of 17 items passed, 395 s
    PASS  slack        60 of 60 items passed, 395 s
    PASS  coverage     3 of 3 items passed, 395 s
    PASS  gatesim      6 of 6 items passed, 439 s
    PASS  rtl          6 of 6 items passed, 511 s
    PASS  power        3 of 3 items passed, 528 s
    PASS  ir           2 of 2 items passed, 601 s
    PASS  exceptions   3 of 3 items passed, 605 s
    PASS  constrained  33 of 33 items passed, 605 s
    PASS  clocks       20 of 20 items passed, 605 s
    PASS  sdc          38 of 38 items passed, 605 s
    PASS  drc          3 of 3 items passed, 718 s
    PASS  mutants      2 of 2 items passed, 727 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_tile_fits_per_crossing=180 bench_cycles=9598 bench_fits_start_ns=44 bench_fits_end_ns=12042 synth_cells=15360 die_area_um2=4857.4 core_
    SIGNOFF PASS dtf_tile_lp: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The tile did not change from run lp-closure-1, whose run this is.

Top of the part
~~~~~~~~~~~~~~~

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 58 s
    PASS  structure    7 of 7 items passed, 78 s
    PASS  design       14 of 14 items passed, 97 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        17 of 17 items passed, 541 s
    PASS  equiv        6 of 6 items passed, 544 s
    PASS  coverage     3 of 3 items passed, 649 s
    PASS  lvs          7 of 7 items passed, 894 s
    PASS  crossings    12 of 12 items passed, 929 s
    PASS  power        5 of 5 items passed, 1396 s
    PASS  gatesim      24 of 24 items passed, 1483 s
    PASS  rtl          7 of 7 items passed, 1542 s
    PASS  placement    4 of 4 items passed, 2003 s
    PASS  grid         7 of 7 items passed, 2059 s
    PASS  ir           2 of 2 items passed, 2347 s
    PASS  parasitics   3 of 3 items passed, 2415 s
    PASS  electrical   25 of 25 items passed, 2416 s
    PASS  slack        96 of 96 items passed, 2427 s
    PASS  corners      17 of 17 items passed, 2428 s
    PASS  macros       19 of 19 items passed, 2620 s
    PASS  drc          3 of 3 items passed, 3613 s
    PASS  mutants      2 of 2 items passed, 3729 s
    PASS  exceptions   3 of 3 items passed, 5009 s
    PASS  constrained  33 of 33 items passed, 5010 s
    PASS  clocks       44 of 44 items passed, 5010 s
    PASS  sdc          40 of 40 items passed, 5011 s
    PASS  routing      6 of 6 items passed, 5420 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dtf_top_lp: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

    figures: bench_fits_per_crossing=1440 bench_cycles=5058 synth_cells=71956 die_area_um2=87488 core_area_um2=85666 cell_area_um2=14811 wire_length_um=8.

Revision 1.2
------------

From the whole sign-off runs of run r12-closure in the working build at commit 123c0ff (not a
release run). The tile's::

    figures: bench_tile_fits_per_crossing=180 bench_cycles=9598 bench_fits_start_ns=44 bench_fits_end_ns=12042 synth_cells=14666 die_area_um2=4857.4 core_area_um2=4544.4 cell_area_um2=2824.8 wire_leng
    SIGNOFF PASS dtf_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The top's::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 1 s
    PASS  size         2 of 2 items passed, 69 s
    PASS  structure    7 of 7 items passed, 74 s
    PASS  design       14 of 14 items passed, 118 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        17 of 17 items passed, 325 s
    PASS  coverage     3 of 3 items passed, 401 s
    PASS  equiv        6 of 6 items passed, 548 s
    PASS  placement    4 of 4 items passed, 553 s
    PASS  crossings    12 of 12 items passed, 722 s
    PASS  lvs          7 of 7 items passed, 1152 s
    PASS  grid         7 of 7 items passed, 1165 s
    PASS  rtl          7 of 7 items passed, 1632 s
    PASS  gatesim      24 of 24 items passed, 2513 s
    PASS  power        5 of 5 items passed, 2977 s
    PASS  parasitics   3 of 3 items passed, 3278 s
    PASS  electrical   25 of 25 items passed, 3279 s
    PASS  slack        96 of 96 items passed, 3288 s
    PASS  corners      17 of 17 items passed, 3291 s
    PASS  macros       19 of 19 items passed, 3354 s
    PASS  ir           2 of 2 items passed, 3456 s
    PASS  mutants      2 of 2 items passed, 4880 s
    PASS  drc          3 of 3 items passed, 4880 s
    PASS  exceptions   3 of 3 items passed, 7062 s
    PASS  constrained  33 of 33 items passed, 7062 s
    PASS  clocks       44 of 44 items passed, 7062 s
    PASS  sdc          40 of 40 items passed, 7064 s
    PASS  routing      6 of 6 items passed, 7782 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dtf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

    figures: bench_fits_per_crossing=1440 bench_cycles=5138 synth_cells=70125 die_area_um2=87488 core_area_um2=85666 cell_area_um2=14694 wire_length_um=8.4133e+05 power_mw=143.76 period_ns=1.25 setup_

The bench, coverage and mutants of commit f9ef9c7, from its CI run, with ``list_limit`` added::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 16 s
    PASS  bench        17 of 17 items passed, 513 s
    PASS  coverage     3 of 3 items passed, 521 s
    PASS  mutants      2 of 2 items passed, 1184 s
    note: survivor 18 (all): rtl/top/jtag_tap.sv:190: 'status_settled && status_req && status_ack_sync' stuck at 1, in the logic of u_tap.status_copy
    note: survivor 97 (control): rtl/core/list_follower.sv:134: 'size == 3'd4' stuck at 0, in the logic of u_core.u_ca_linker.u_inner_follower.group_ready

Release 1.2
-----------

From run release-1.2: the clean clone's own sign-off runs of commit 6d60e3e, and the release runs
on the same layouts in the working build::

    SIGNOFF PASS dtf_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dtf_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

    signoff run -j 4 signoff/dtf_tile.toml --release
    SIGNOFF PASS dtf_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

    signoff run -j 6 signoff/dtf_top.toml --release
    PASS  mutants      2 of 2 items passed, 5353 s
    PASS  routing      6 of 6 items passed, 8168 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dtf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Bank budget, four full crossings
--------------------------------

From run budget-1: the top's bench-side checks of commit cd4be12's bench on release 1.2's
working build, and the bench on its netlists::

    signoff run -j 4 signoff/dtf_top.toml --only lock,design,bench,mutants,coverage
    PASS  lock         3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 88 s
    PASS  bench        17 of 17 items passed, 988 s
    PASS  coverage     3 of 3 items passed, 1005 s
    PASS  mutants      2 of 2 items passed, 1858 s
    note: survivor 18 (all): rtl/top/jtag_tap.sv:190: 'status_settled && status_req && status_ack_sync' stuck at 1, in the logic of u_tap.status_copy
    note: survivor 97 (control): rtl/core/list_follower.sv:134: 'size == 3'd4' stuck at 0, in the logic of u_core.u_ca_linker.u_inner_follower.group_ready

    signoff run -j 4 signoff/dtf_top.toml --only gatesim
    PASS  gatesim      24 of 24 items passed, 1712 s
