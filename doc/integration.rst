Integration notes
=================

The engine is delivered as one hardened top level (``dtf_top``, about 680 by 113 um)
that contains eight placed copies of the hardened fitter tile (``dtf_tile``) and 13
SRAMs. It
is meant to sit as a 6:1 strip between the front-end formatter on its south edge and the
trigger-decision block on its north edge, with configuration and test reached from the
west. Engine interface gives the ports, registers and behaviour, and Engine specification
gives the floorplan, clocking and test structures that these notes refer to.

Hand-off files
--------------

``make handoff`` collects the views of both levels in ``build/handoff/dtf_tile/`` and
``build/handoff/dtf_top/``, and writes ``build/handoff/manifest.sha256`` with the checksum of
every file. ``make handoff-tile`` collects the tile's part alone. In the table ``LEVEL`` is
``dtf_tile`` or ``dtf_top``, and the scripts named lie in ``flow/tile/`` or ``flow/top/``.

=============================  ===============================================  ==========================================
file                           content                                          made by
=============================  ===============================================  ==========================================
``LEVEL.gds``                  final layout, the top with the tile merged in    stream-out of the final DEF
                                                                                (``flow/common/stream_gds.py``, at the top
                                                                                also ``flow/top/merge_gds.py``)
``LEVEL.lef``                  abstract with pins, obstructions and the         ``write_abstract_lef`` in the slow-corner
                               supply straps (M6 on the tile, M9 on the top)    session of ``final_views.tcl``
``LEVEL_slow.lib``,            timing models at SS (0.63 V, 100 C), TT          ``write_timing_model``, one corner a
``LEVEL_typical.lib``,         (0.70 V, 25 C) and FF (0.77 V, 0 C)              session, on the final database and SPEF
``LEVEL_fast.lib``                                                              with the clocks of ``views.sdc`` alone
``LEVEL.v``                    final netlist with scan, lockup latches, clock   ``write_verilog`` in ``finish.tcl``
                               and scan-enable trees, without fill and taps
``LEVEL.spef``                 parasitics of the final layout, one RC corner    ``extract_parasitics`` in ``finish.tcl``
                               from the kit's extraction rules
``sdc/MODE.sdc``               constraints of ``func``, ``shift``, ``bist``     copies of ``constraints/LEVEL/``
                               and ``jtag``, with the files that they source
``LEVEL.chains.json``          scan chain definitions                           ``scripts/chain_defs.py``
``dtf_top.tap.txt``            TAP instruction table                            ``scripts/tap_table.py``
=============================  ===============================================  ==========================================

The timing models carry no port drivers or loads of their own, so the chip's constraints
must supply them. Every top-level model passes through SRAM views that are
typical only, so its arcs through an SRAM are estimates at the slow and fast corners. The
port delays in the SDC files count from the mean clock arrival at the registers, which the
procedure ``at_mean_arrival`` finds in the layout. It comes from the sign-off installation
(``/opt/signoff/sdc.tcl``), so a tool that reads these SDC files must have that file too.

The kit has no layout for its fakeram macros, only LEF and Liberty, so the top's GDS holds
no layout of the SRAMs. A chip that uses real memories must put in layouts of the same
footprint and pins.

Both generated files begin with a line that names their generator and inputs. The
generators stop with an error rather than write a file that disagrees with its sources, and
``make handoff-selftest`` feeds them bad inputs (a missing, a cut-short and a reordered chain
file, a TAP code missing from Engine interface or added to it, a changed IDCODE) and
checks that each is refused.

Chain definitions
~~~~~~~~~~~~~~~~~

``scripts/chain_defs.py`` takes the chains that the flow stitched at placement and follows
each of them through the final netlist, from its ``scan_in`` port through every flop's
``SI`` and ``QN`` to its ``scan_out`` port, and finds every element in the final DEF. It
stops on a link that isn't there, a flop left out of every chain, a length or polarity that
differs from the placement's, or a chain whose flops take scan enable from more than one
source. Each chain gives its ports, scan enable, clocks, length in flops, polarity, the
lockup latches with the flops on either side and their places in um, and its elements in
shift order (``elements[0]`` sits next to ``scan_in``). For example, the tile's chain 0, as
``make handoff-tile`` wrote it from the routed tile, starts::

   {
    "scan_in": "scan_in[0]",
    "scan_out": "scan_out[0]",
    "scan_enable": "scan_en",
    "clocks": [{"clock": "clk", "first": 1, "last": 846}],
    "length": 845,
    "lockup_latch_count": 1,
    "path_inverters": 14,
    "inverting": true,
    "polarity": "scan_out[0] gives the complement of the bit shifted into scan_in[0] 845 cycles before",
    ...
   }

The kit's scan flop (``SDFH``) has only a ``QN`` output, so every flop inverts and a chain
with an odd number of flops inverts from ``scan_in`` to ``scan_out``.
``inversions_from_scan_in`` of an element counts every inversion up to its output. Timing
repair put inverter pairs on some scan paths (``path_inverters`` counts them), which leave the
polarity as it was, and the generator fails on a hop with an odd number. The shift vectors
of the gate-level simulation assume exactly this polarity for each chain.

Every tile chain ends on a negative-level lockup latch (``DLLx1``) just before its
``scan_out``, so the next stage takes its bit half a cycle later. The top's own chains
(``scan_in[0]`` to ``scan_in[3]``) have a lockup latch wherever they pass from ``clk`` to
``hclk`` flops or back, and reach their ports through an AND gate on the scan enable. At the
top the scan enable is ``scan_en`` qualified by ``test_mode``. ``tile_chains`` in
``dtf_top.chains.json`` gives for each of the 32 tile chains the top ports, the tile and its
own ports, and the tile chain's length and polarity. Tile ``k`` takes ``scan_in[4k+4]`` to
``scan_in[4k+7]`` on its ``scan_in[0]`` to ``scan_in[3]``, and its ``scan_out`` bits reach
the same bits of ``scan_out`` through AND gates on the scan enable, so the top adds no
inversion.

Clocks
------

========  ============  =========  ===============================================================
clock     port          frequency  source
========  ============  =========  ===============================================================
core      ``clk``       800 MHz    the clock of the formatter's and the trigger block's stream ports
fabric    ``hclk``      400 MHz    the AHB-Lite fabric clock
TAP       ``jtag_tck``  50 MHz     the chip's test clock
========  ============  =========  ===============================================================

The three clocks are asynchronous to each other, and the engine synchronizes its
crossings itself. The hit, strip and candidate streams are on ``clk`` itself, so their
partners must launch and capture on the same clock as it arrives at the engine's ``clk``
pin, with the engine's insertion delay (given in its Liberty view) balanced in the chip's
tree. In scan shift ``clk`` and ``hclk`` must come from one 100 MHz source, in phase.

Resets
------

``rst_n``, ``hresetn`` and ``jtag_trst_n`` are active low and may be asserted at any time.
Release is synchronized inside the engine. A ``rst_n`` pulse of one ``clk`` cycle is
enough, because the engine stretches it to at least eight cycles. Engine interface
(Resets) lists what each reset does alone. For the chip the rules that matter are these:

* After a core reset the sources must restart all five streams (four hit layers and the
  strip stream) at the first word of one crossing. A source that resumes mid-crossing
  leaves all later crossings mismatched across the layers.
* During a core reset all stream ``ready`` outputs and ``cand_valid`` are low, and AHB
  accesses end with an ERROR response.
* A fabric reset alone leaves the engine processing with its configuration.
* A TAP reset clears ``test_mode``, so ``jtag_trst_n`` must stay high throughout a scan
  test.

Ports
-----

Budgets are the external delay at the port, as maximum input and output delay with a
minimum of 0, in the modes ``func``, ``bist`` and ``jtag`` unless the table says
otherwise. The constraints drive each input with ``BUFx4_ASAP7_75t_R`` and load each
output with 10 fF.

================  ===================================  =====  ==========  ========  ========
interface         ports                                edge   clock       in        out
================  ===================================  =====  ==========  ========  ========
hit streams       ``hit{0..3}_valid``, ``_ready``,     south  ``clk``     560 ps    500 ps
                  ``_data[63:0]``, ``_last``
strip stream      ``strip_valid``, ``_ready``,         south  ``clk``     560 ps    500 ps
                  ``_data[31:0]``, ``_last``
candidates        ``cand_valid``, ``cand_ready``,      north  ``clk``     560 ps    500 ps
                  ``cand_data[127:0]``
clock and reset   ``clk``, ``rst_n``                   south  none        async     none
AHB-Lite          ``hclk``, ``hresetn``, ``ahb_*``     west   ``hclk``    1,100 ps  1,000 ps
TAP               ``jtag_*``                           west   ``tck``     8 ns      8 ns
scan              ``scan_en``, ``scan_in[35:0]``,      west   ``clk`` in  4 ns      4 ns
                  ``scan_out[35:0]``                          shift
================  ===================================  =====  ==========  ========  ========

The stream and clock pins sit in the middle of their edges, over the centre region.
``jtag_tdo`` and ``jtag_tdo_en`` are launched on the falling edge of ``tck``. The east
edge has no pins. Pin counts and the floorplan are in Engine specification (Floorplan).

Power and bumps
---------------

The engine has one supply pair, VDD and VSS, with no power domains. The top brings them
out as M9 straps for bumps on a 50 um grid over the outline, VDD and VSS in the same rows
and offset by 25 um in x (28 bumps of each rail, positions in Engine specification,
Layers and power, and in ``signoff/dtf_top.bumps.toml``). The IR-drop budget of the block runs from the bumps to the cells and
assumes a bump on each grid point. Drop before the bumps is the chip's.

The 13 SRAMs count at 20.4 mW together. At the sustained workload the engine takes
130.7 mW, of which 108.5 mW is in the tiles and SRAMs, and one tile alone 7.29 mW (sign-off
runs top-signoff-2 and tile-signoff-2), about 4.7 mW a VDD bump. The SRAM figures are the
specification's, so these are estimates.

Scan test
---------

A scan test runs as follows:

1. Reset the TAP, select ``SCAN_MODE`` (instruction 1000) and write 1 through Update-DR
   to set ``test_mode``.
2. Hold ``jtag_trst_n``, ``rst_n`` and ``hresetn`` high and stop ``tck``. The TAP's flops
   are not scanned and keep ``test_mode`` set.
3. Drive ``clk`` and ``hclk`` in phase at up to 100 MHz, with ``scan_en`` high to shift
   and low to capture.
4. Shift the 36 chains as the chain definition gives them. Chains 0 to 3 are the top's,
   and chains 4k+4 to 4k+7 run through tile k.

The reset synchronizer flops clear asynchronously, which is why the core and fabric
resets must stay high through the test. Capture is timed only where a mode covers it.
Paths inside one clock are covered by ``func``, but paths between ``clk`` and ``hclk``
flops are asynchronous crossings in the functional modes and are not timed with the two
clocks in phase. Pattern generation should therefore treat the first flop of each
synchronizer as unknown after capture.

Memory BIST
-----------

BIST starts from the ``BIST_CTRL`` register or from the TAP's ``BIST_CTRL`` instruction,
runs for 6,400 core cycles (8.0 us at 800 MHz) and reports in ``BIST_STATUS`` (Engine
interface, Memory BIST). A start is refused while any crossing is loaded, partly loaded
or in flight, or a candidate is pending. Clearing ``CTRL.ENABLE`` in mid-crossing leaves
the crossing partly loaded and the start refused. To run BIST in a working system, stop
the sources after a complete crossing and wait until ``STATUS`` bits 1 to 5 read 0, or
apply a core reset first. Stream ``ready`` outputs stay low for the whole run, and the
memories hold the test's data afterwards, which the next crossing overwrites.

TAP
---

The TAP follows IEEE 1149.1 with a 4-bit instruction register and no boundary register,
so EXTEST and SAMPLE/PRELOAD select BYPASS. The chip's boundary scan must come from its
own TAP or pad ring. IDCODE reads 0x10471001 with the manufacturer field zero in the
delivered views. Changing that field is a change to the RTL, which means a new hardened
top.

``dtf_top.tap.txt`` lists every opcode with its data register, the register's length and
what Capture-DR and Update-DR do, as the RTL decodes them, beside the action that Engine
interface (TAP) gives. ``scripts/tap_table.py`` reads the codes, the register lengths, the
IDCODE value and Capture-IR from ``rtl/top/jtag_tap.sv``. It fails when a code that the RTL
decodes is missing from Engine interface, when the document lists a code that the RTL
leaves to BYPASS as anything but BYPASS, or when a length, the IDCODE value or Capture-IR
differ.

Spare cells
-----------

Both levels carry spare cells for metal-only ECOs. They come in groups of eleven cells that
stand side by side in one row, about 3.9 um long. In group ``NN`` the cells are these:

=========================  ================================  =====  ==========================
cell                       instances                         count  inputs on
=========================  ================================  =====  ==========================
``NAND2x1_ASAP7_75t_R``    ``spare_NN_nand2_0``, ``_1``      2      ``spare_NN_high``
``NOR2x1_ASAP7_75t_R``     ``spare_NN_nor2_0``, ``_1``       2      ``spare_NN_low``
``INVx2_ASAP7_75t_R``      ``spare_NN_inv_0``, ``_1``        2      ``spare_NN_low``
``BUFx2_ASAP7_75t_R``      ``spare_NN_buf_0``                1      ``spare_NN_low``
``AOI22x1_ASAP7_75t_R``    ``spare_NN_aoi22_0``              1      ``spare_NN_high``
``DFFHQNx1_ASAP7_75t_R``   ``spare_NN_flop_0``               1      ``spare_NN_low`` (D, CLK)
``TIELOx1_ASAP7_75t_R``    ``spare_NN_tie_low``              1      drives ``spare_NN_low``
``TIEHIx1_ASAP7_75t_R``    ``spare_NN_tie_high``             1      drives ``spare_NN_high``
=========================  ================================  =====  ==========================

No output of a spare drives anything, so the spares take no part in the function. The gates
and tie cells are marked dont_touch in the database, and every spare is fixed in place. The
flop is a plain flop, not a scan flop, so it belongs to no chain, and its clock pin is tied
low, so no clock tree reaches it. The flow's check for unclocked registers passes over a
clock pin that a tie cell drives, which only the spare flops have, and prints their count.

=========  ======  =====  ====================================================================
level      groups  cells  where
=========  ======  =====  ====================================================================
dtf_tile   14      154    over the core, in three columns starting at x = 7.1, 23.1 and 39.1 um
                          and five rows at y = 10.5, 29.4, 48.3, 67.2 and 86.1 um (the
                          position at 39.1, 86.1 um is left out)
dtf_top    64      704    in the centre's fence around the SRAM block: 28 on its west side
                          (x = 237 to 303 um), 28 on its east side (x = 418 to 487 um), 5 in
                          the band north of the SRAMs (y = 109.4 um) and 4 south of them
                          (y = 4.3 um)
=========  ======  =====  ====================================================================

Every tile copy has its own 14 groups, so the engine holds 176 groups in all. The groups of a
level are about 1% of its synthesized cells (the count that the planned sizes of 15,000 and
70,000 cells use). Repair and the clock trees add cells later, so against the final layouts
the spares are 0.94% of the tile's 16,333 cells and 0.71% of the top's 98,798. The exact
place of each group is in the level's DEF and in its placement log (lines ``spares:``).

To use a spare, move its inputs from the tie net to the new signals, connect its output,
and route the changed nets again. Cells and base layers stay where they are.

Estimates
---------

The kit's SRAM views are typical-only (0.7 V, 25 C). Figures that rest on them are
estimates: timing through an SRAM at the slow and fast corners, the top's Liberty
where an arc passes an SRAM, the SRAMs' power (taken at the fixed figures of 2.0, 1.5 and
1.2 mW), and the top's IR drop. The figures for timing, power, IR drop, cell counts,
chain lengths and clock insertion delay come from the final layouts (runs tile-signoff-2,
top-signoff-2 and checks-1 in the README).
