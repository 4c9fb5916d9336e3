Sign-off report excerpts
========================

Short excerpts of the last whole sign-off run of each level, copied from the command's output
(tile-signoff-2 and top-signoff-2, 2026-12-22). The full reports stay in the build folder.

Tile
----

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    N/A   macros       the layout holds no macro
    PASS  placement    4 of 4 items passed, 9 s
    PASS  size         2 of 2 items passed, 22 s
    PASS  structure    7 of 7 items passed, 24 s
    PASS  design       14 of 14 items passed, 36 s
    PASS  equiv        5 of 5 items passed, 44 s
    PASS  grid         7 of 7 items passed, 48 s
    PASS  lvs          7 of 7 items passed, 53 s
    PASS  routing      6 of 6 items passed, 188 s
    PASS  crossings    6 of 6 items passed, 279 s
    PASS  parasitics   3 of 3 items passed, 328 s
    PASS  slack        60 of 60 items passed, 329 s
    PASS  electrical   25 of 25 items passed, 329 s
    PASS  corners      17 of 17 items passed, 329 s
    PASS  rtl          6 of 6 items passed, 380 s
    PASS  power        3 of 3 items passed, 454 s
    PASS  coverage     3 of 3 items passed, 478 s
    PASS  bench        14 of 14 items passed, 491 s
    PASS  exceptions   3 of 3 items passed, 504 s
    PASS  constrained  33 of 33 items passed, 504 s
    PASS  clocks       20 of 20 items passed, 504 s
    PASS  sdc          38 of 38 items passed, 504 s
    PASS  ir           2 of 2 items passed, 529 s
    PASS  gatesim      22 of 22 items passed, 574 s
    PASS  drc          3 of 3 items passed, 645 s
    PASS  mutants      2 of 2 items passed, 732 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_fits_per_crossing=1440 bench_cycles=5058 synth_cells=14666 die_area_um2=4857.4 core_area_um2=4544.4 cell_area_um2=2809.6 wire_length_um=68259 power_mw=7.2903 period_ns=1.25 setup_slack_ns=0.03815 hold_slack_ns=0.006594 timed_endpoints=27484 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS dtf_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Top
---

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    OPEN  size         1 of 2 items passed, 40 s
    PASS  structure    7 of 7 items passed, 46 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 124 s
    PASS  bench        16 of 16 items passed, 304 s
    PASS  lvs          7 of 7 items passed, 498 s
    PASS  coverage     3 of 3 items passed, 611 s
    PASS  crossings    12 of 12 items passed, 692 s
    PASS  equiv        6 of 6 items passed, 725 s
    PASS  placement    4 of 4 items passed, 728 s
    PASS  grid         7 of 7 items passed, 836 s
    PASS  rtl          7 of 7 items passed, 923 s
    PASS  power        5 of 5 items passed, 1334 s
    PASS  gatesim      22 of 22 items passed, 1566 s
    PASS  parasitics   3 of 3 items passed, 1892 s
    PASS  electrical   25 of 25 items passed, 1893 s
    PASS  slack        96 of 96 items passed, 1899 s
    PASS  corners      17 of 17 items passed, 1899 s
    PASS  ir           2 of 2 items passed, 2000 s
    PASS  macros       19 of 19 items passed, 2108 s
    PASS  exceptions   3 of 3 items passed, 3919 s
    PASS  clocks       44 of 44 items passed, 3919 s
    PASS  constrained  33 of 33 items passed, 3920 s
    PASS  sdc          40 of 40 items passed, 3920 s
    PASS  routing      6 of 6 items passed, 4225 s
    PASS  drc          3 of 3 items passed, 4452 s
    PASS  mutants      2 of 2 items passed, 4651 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_fits_per_crossing=1440 bench_cycles=5058 synth_cells=69262 die_area_um2=87488 core_area_um2=85666 cell_area_um2=14811 wire_length_um=8.0662e+05 power_mw=130.71 period_ns=1.25 setup_slack_ns=0.017006 hold_slack_ns=0.006759 timed_endpoints=1.4106e+05 exceptions=26 excepted_endpoints=1664 max_delays_ns=71.16
    SIGNOFF OPEN dtf_top (not signed off): 28 passed; open: size; not applicable: frozen, antenna, rebuilt, faults, record

Selected items of the top::

    fail cells: 69205 cells (at most 51000), buffers and ties aside; 34000 planned [open: 69,205 cells at synthesis against at most 51,0
    slack        setup/func/SS          0.017006 ns (at least 0), hit3_valid to u_core.table_write_data[193]$_DFFE_PP_/D
    slack        hold/func/FF           0.006759 ns (at least 0), u_core.g_builder[2].u_doublet_builder.window[203]$_DFF_P_/QN to u_core.u_p
    slack        setup/shift/SS         1.014 ns (at least 0), u_ahb.core_wdata[7]$_DFFE_PP_/QN to u_regs.wdata[7]$_DFFE_PP_/D
    slack        setup/bist/SS          0.017136 ns (at least 0), scan_in[32] to u_tile7/scan_in[0]
    slack        setup/jtag/SS          0.017006 ns (at least 0), hit3_valid to u_core.table_write_data[193]$_DFFE_PP_/D
    ir           drop/VDD               1.6603 % (at most 1.9), 11.6 mV at u_hit_table_L0b.u_mem (351.098, 19.44)
    ir           drop/VSS               1.4783 % (at most 1.9), 10.3 mV at u_hit_table_L3a.u_mem (373.832, 42.816)
    clocks       port_skew/func/SS/clk  0.021588 ns (at most 0.0625), u_core.table_write_data[135]$_DFFE_PP_/CLK at 0.4171, mean 0.3955; 0 o
    clocks       slew/func/TT           35.054 ps (at most 60), u_core.u_cand_out.g_buffer[0].g_entry[6].stored[44]$_DFF_P_/CLK; 0 of 16789 
    mutants      all                    96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent, 1 set aside); see /var/cache/go
    mutants      control                80 % (at least 70), 16 of 20 caught (0 others proved equivalent); see /var/cache/goslarite-build/sig
    coverage     lines                  97.941 % (at least 90), 1570 of 1603 covered; not rtl/core/cand_out.sv:276, rtl/core/cand_out.sv:277
    coverage     branches               94.074 % (at least 90), 635 of 675 covered; not rtl/core/cand_out.sv:271 (cond_then), rtl/core/cand_
