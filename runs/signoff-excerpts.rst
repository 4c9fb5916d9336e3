Sign-off report excerpts
========================

Short excerpts of the whole sign-off runs of both levels in the clean-clone run closure-3
(commit 4e3c761, 2026-12-23), copied from the command's output and report. The full reports
stay in the build folder.

Tile
----

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   macros       the layout holds no macro
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 19 s
    PASS  structure    7 of 7 items passed, 21 s
    PASS  design       14 of 14 items passed, 28 s
    PASS  equiv        5 of 5 items passed, 35 s
    PASS  lvs          7 of 7 items passed, 52 s
    PASS  placement    4 of 4 items passed, 56 s
    PASS  grid         7 of 7 items passed, 61 s
    PASS  crossings    6 of 6 items passed, 140 s
    PASS  parasitics   3 of 3 items passed, 189 s
    PASS  slack        60 of 60 items passed, 190 s
    PASS  electrical   25 of 25 items passed, 190 s
    PASS  corners      17 of 17 items passed, 190 s
    PASS  routing      6 of 6 items passed, 190 s
    PASS  power        3 of 3 items passed, 224 s
    PASS  bench        6 of 6 items passed, 255 s
    PASS  gatesim      6 of 6 items passed, 255 s
    PASS  coverage     3 of 3 items passed, 261 s
    PASS  ir           2 of 2 items passed, 269 s
    PASS  rtl          6 of 6 items passed, 289 s
    PASS  drc          3 of 3 items passed, 291 s
    PASS  exceptions   3 of 3 items passed, 296 s
    PASS  constrained  33 of 33 items passed, 296 s
    PASS  clocks       20 of 20 items passed, 296 s
    PASS  sdc          38 of 38 items passed, 297 s
    PASS  mutants      2 of 2 items passed, 305 s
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
    mutants      all                    93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent); see /var/cache/goslarite-closure3/signof
    mutants      control                100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
    coverage     lines                  100 % (at least 90), 209 of 209 covered
    coverage     branches               100 % (at least 90), 74 of 74 covered
    size         cells                  14661 cells (at most 22500), buffers and ties aside; 15000 planned
    goals        die_area_um2           4857.4 (at most 4860)

Top
---

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 37 s
    PASS  design       14 of 14 items passed, 37 s
    PASS  structure    7 of 7 items passed, 53 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        16 of 16 items passed, 79 s
    PASS  coverage     3 of 3 items passed, 190 s
    PASS  equiv        6 of 6 items passed, 369 s
    PASS  lvs          7 of 7 items passed, 793 s
    PASS  grid         7 of 7 items passed, 861 s
    PASS  rtl          7 of 7 items passed, 883 s
    PASS  gatesim      22 of 22 items passed, 958 s
    PASS  placement    4 of 4 items passed, 976 s
    PASS  power        5 of 5 items passed, 1283 s
    PASS  crossings    12 of 12 items passed, 1355 s
    PASS  macros       19 of 19 items passed, 1616 s
    PASS  ir           2 of 2 items passed, 1671 s
    PASS  parasitics   3 of 3 items passed, 1682 s
    PASS  electrical   25 of 25 items passed, 1682 s
    PASS  slack        96 of 96 items passed, 1690 s
    PASS  corners      17 of 17 items passed, 1691 s
    PASS  drc          3 of 3 items passed, 1882 s
    PASS  mutants      2 of 2 items passed, 1905 s
    PASS  routing      6 of 6 items passed, 3281 s
    PASS  clocks       44 of 44 items passed, 3980 s
    PASS  constrained  33 of 33 items passed, 3980 s
    PASS  exceptions   3 of 3 items passed, 3980 s
    PASS  sdc          40 of 40 items passed, 3981 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dtf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Selected items::

    slack        setup/func/SS          0.051575 ns (at least 0), u_core.u_bank_state.elapsed[12]$_SDFFE_PP0P_/QN to u_core.u_cand_out.outstanding[23]
    slack        output_setup/func/SS   0.15145 ns (at least 0), u_reset_stretch.rst_n_out$_DFFE_PN0P_/QN to hit0_ready
    slack        hold/func/FF           0.006753 ns (at least 0), u_mbist.byte_all[45]$_DFF_P_/QN to u_core.g_hit_table[5].u_port.rdata[10]$_DFFE_PP_/
    slack        output_hold/func/FF    0.0605 ns (at least 0), u_core.u_cand_out.cand_data[44]$_SDFFE_PP0P_/QN to cand_data[44]
    clocks       slew/func/TT           35.374 ps (at most 60), u_core.u_strip_loader.g_buffer[1].g_word[16].bits[12]$_SDFF_PP0_/CLK; 0 of 16789 pins 
    ir           drop/VDD               1.3683 % (at most 2), 9.58 mV at u_hit_table_L0b.u_mem (351.098, 19.44)
    ir           drop/VSS               1.2616 % (at most 2), 8.83 mV at u_hit_table_L2b.u_mem (351.098, 42.816)
    power        total                  143.4 mW on the run test=workload,case=workload, mode func, corner TT
    mutants      all                    96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent, 1 set aside); see /var/cache/goslarite-cl
    mutants      control                80 % (at least 70), 16 of 20 caught (0 others proved equivalent); see /var/cache/goslarite-closure3/signoff/dt
    coverage     lines                  97.94 % (at least 90), 1569 of 1602 covered; not rtl/core/cand_out.sv:276, rtl/core/cand_out.sv:277, rtl/core/
    coverage     branches               94.056 % (at least 90), 633 of 673 covered; not rtl/core/cand_out.sv:271 (cond_then), rtl/core/cand_out.sv:276
    size         cells                  71779 cells (at most 1.05e+05), buffers and ties aside; 70000 planned
    goals        die_area_um2           87488 (at most 87500)
