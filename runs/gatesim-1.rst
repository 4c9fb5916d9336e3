Gate-level shift, BIST and reset simulations (gatesim-1)
========================================================

The project's own gate-level runs, which the sign-off command does not make: a scan shift through
every chain, the memory BIST of the self-checking bench on the netlist, and a four-state run in which
no control output may be unknown from reset on. No routed netlist exists yet, so every run here
takes the placed netlists, with the chain definitions written by the same placement runs:

=========  ================================  ======================  ======================
level      chains                            netlist sha256 prefix   chain file sha256 prefix
=========  ================================  ======================  ======================
dtf_tile   845, 846, 846, 846 flops          ``7c79b1fe51b9b0ad``    ``22fa84ff00f75289``
dtf_top    4,795, 4,796, 4,795, 4,796 flops  ``9cef8ec10b20dbf2``    ``946da631c37abd2b``
=========  ================================  ======================  ======================

The simulator ran the kit's cell models with their specify blocks off, so every cell has zero delay
and no timing is checked. The kit has models of its R cells only, and the L and SL cells ran on
renamed copies of them. The SRAMs ran on the project's own models. The runs read copies of the
netlists and chain files above, so that the flow could go on rewriting its own. Every run used 4
threads, and ``make gatesim gatesim-selftest`` took 60 s.

Results
-------

=============================  ==========================================================  ======  =====
run                            what was checked                                            result  time
=============================  ==========================================================  ======  =====
tile_shift                     4 tile chains, 1,820 shift cycles                           pass    1 s
top_shift                      36 chains with the tiles' netlists in place, 9,720 cycles   pass    4 s
bist_ahb                       BIST started from AHB, all 13 memories pass                 pass    4 s
bist_tap_u_hit_table_L2b       stuck-at-1, address 77 bit 5, named from the TAP            pass    7 s
bist_tap_u_doublet_list_12     stuck-at-0, address 200 bit 63, named from the TAP          pass    6 s
bist_tap_u_neighbor_list_out   stuck-at-1, address 3 bit 31, named from the TAP            pass    7 s
tile_reset                     tile netlist, outputs from reset on                         pass    0 s
top_reset                      top netlist with tiles, outputs from reset on               pass    2 s
tile_reset_rtl                 the same bench on the tile's RTL                            pass    0 s
top_reset_rtl                  the same bench on the top's RTL                             pass    0 s
=============================  ==========================================================  ======  =====

The shift vectors fill each chain with ``0011``, then send one walking one (at a position that
differs from chain to chain) and PRBS-31 for the rest. Every chain output is compared in every
cycle from the chain's length on, with the inversion that its flop count gives, so each chain is
compared over at least its own length. Lines from top_shift::

    chain  out  flops  latches  inverting  compared  mismatches  first  from
        1    1   4796        2         no      4924           0     -1  dtf_top.chains.json:1
        3    3   4796        1         no      4924           0     -1  dtf_top.chains.json:3
        4    4    845        1        yes      8875           0     -1  u_tile0:0
       35   35    846        1         no      8874           0     -1  u_tile7:3
    SHIFT PASS: dtf_top with eight dtf_tile, 36 chains, 9720 shift cycles

The BIST runs are the bench's own ``bist_ahb`` and ``bist_tap``, unchanged, on the netlists. For the
doublet list the TAP read::

    ok: TAP status names memory 9 alone: done 1 pass 0 running 0 refused 0 mask 0x0200 first ID 9 address 200 element 2

In the reset runs every data input is unknown while its valid is low. The control outputs are every
output but three data buses, each checked only while its valid is high: ``cand_data`` (valid
``cand_valid``), ``ahb_hrdata`` (the cycle that ends a read) and ``jtag_tdo`` (``jtag_tdo_en``).
The scan outputs carry the last flop of each chain, which need not be reset, and are data only in
shift, with ``scan_en`` as their valid. In the tile the control outputs are ``seed_credit`` and
``res_valid``, and ``res_data`` and ``scan_out`` are data. From top_reset::

    output           valid         samples  unknown  first unknown
    hit2_ready       control          1270        0  --
    ahb_hreadyout    control           635        0  --
    jtag_tdo_en      control            80        0  --
    ahb_hrdata       read ends           1        0  --
    jtag_tdo         jtag_tdo_en        32        0  --
    RESET X PASS: dtf_top, no control output unknown from reset on

Checks seen to fail
-------------------

``make gatesim-selftest`` makes each bad input below and passes only when the check fails on it as
listed. All seven failed as expected in this run:

=======================  ==================================================  =====================================================
check                    bad input                                           result
=======================  ==================================================  =====================================================
chain definition         tile chain 0 listed as not inverting                refused: chain 0 with 845 flops is listed inverting=False
tile shift               tile chain 1, element 423, ``SI`` tied to 0         chain 1 alone fails, 452 of 974 bits differ
top shift                top chain 2, element 2000, ``SI`` tied to 0         chain 2 alone fails, 2,490 of 4,925 bits differ
top shift                ``test_mode`` left clear                            all 36 chains fail
BIST                     ``bist_ahb`` with ``u_neighbor_list_in:9:2``        "all memories pass" fails: mask 0x0800, first ID 11
tile reset               ``res_valid`` driven with X                         fails from 5 ns on, 1 failure
top reset                ``hit2_ready`` driven with X                        fails from 10 ns on, 1 failure
=======================  ==================================================  =====================================================

A first run that failed
-----------------------

The first top shift run failed on all 36 chains, with every output unknown, and the bench's TAP
follower saw five ``jtag_tdo_en`` faults in Shift-IR and Shift-DR. The bench had started the
SCAN_MODE scan on the TCK edge after ``jtag_trst_n`` rose. The TAP's reset passes a synchronizer,
so the TAP stays in Test-Logic-Reset for two more TCK edges. The bench and the TAP then disagreed
on the TAP state, ``test_mode`` was never set, and the shift enable of every scan flop stayed low. The bench now
holds TMS high for five TCK cycles after the reset, as a tester does, and the run passes.

=================================  ================  ==============
figure                             first run         gatesim-1
=================================  ================  ==============
``jtag_tdo_en`` faults             5                 0
chains passing                     0 of 36           36 of 36
=================================  ================  ==============

A TAP that ignores TMS on the first two TCK edges after its reset is released may not meet IEEE
1149.1 where a tester drives TMS low at once. This is left open for the TAP.

Not checked
-----------

* Routed netlists. These runs must be repeated on them once the flow writes them (the make variables
  ``GATESIM_TILE_NETLIST``, ``GATESIM_TOP_NETLIST`` and the chain files).
* Timing. With zero-delay cells, shift timing, the lockup latches and hold rest on the shift mode's
  static timing at sign-off.
* The L and SL cells' own models, since none exist in the kit.
* The memories themselves. The BIST result rests on the project's SRAM models.
* A passing BIST started from the TAP alone, and a failing one started from AHB outside the
  self-test. The bench's runs pair the AHB start with a pass and the TAP start with a fault.
* Each reset alone and traffic at gate level. The reset runs apply all three resets together at
  power-on and stay idle, so ``cand_data``, ``res_data`` and ``scan_out`` were never sampled.
