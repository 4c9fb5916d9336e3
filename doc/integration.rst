Integration notes
=================

The engine is delivered as one hardened top level (``dtf_top``, 724.896 by 120.690 um)
that contains eight placed copies of the hardened fitter tile (``dtf_tile``, 50.112 by
96.93 um) and 13 SRAMs. It is meant to sit as a 6:1 strip between the front-end formatter on its south edge and the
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
``sdc/MODE_CORNER.sdc``        plain SDC of ``func``, ``shift``, ``bist`` and   ``scripts/handoff_sdc.py``, from the
                               ``jtag`` at the slow, typical and fast corners   sign-off SDC as a timer applies it to the
                                                                                final netlist and SPEF
                                                                                (``scripts/handoff_constraints.tcl``)
``LEVEL.chains.json``          scan chain definitions                           ``scripts/chain_defs.py``
``dtf_top.tap.txt``            TAP instruction table                            ``scripts/tap_table.py``
=============================  ===============================================  ==========================================

The timing models carry no port drivers or loads of their own, so the chip's constraints
must supply them. Every top-level model passes through SRAM views that are
typical only, so its arcs through an SRAM are estimates at the slow and fast corners.

The kit has no layout for its fakeram macros, only LEF and Liberty, so the top's GDS holds
no layout of the SRAMs. A chip that uses real memories must put in layouts of the same
footprint and pins.

Every generated file begins with a line that names its generator and inputs. The
generators stop with an error rather than write a file that disagrees with its sources, and
``make handoff-selftest`` feeds them bad inputs (a missing, a cut-short and a reordered chain
file, a TAP code missing from Engine interface or added to it, a changed IDCODE) and
checks that each is refused. It also gives the timing check an SDC that names a port the
tile doesn't have and one without the delays of ``res_data``, which must fail on the read and
on the unconstrained outputs.

Hand-off constraints
~~~~~~~~~~~~~~~~~~~~

The hand-off SDC files stand alone. They name only ports, clocks, library cells and
instances of the hand-off netlist, and source nothing. Times are in ps and loads in fF, as in
the kit's Liberty. Each file holds the clocks, uncertainty, derates, the mode's case
analysis, port drivers and loads, port delays and the crossing bounds of the sign-off SDC.

The port budgets of the specification count from the clock arrival at the block's port
registers, which the block's own clock tree sets. Plain SDC counts port delays from the
clock edge at the clock port, so every delay in a hand-off file is the budget plus that
arrival. The arrival changes with the corner, which is why there is a file for each corner.
Each file states the arrival it assumes in its header, with the register it was taken at.
An input's ``-max`` adds the late (derated) arrival and its ``-min`` the early one, and an
output's ``-max`` takes off the early arrival and its ``-min`` the late one. For example,
the top's hit inputs have a 560 ps budget on ``clk``, so ``func_slow.sdc`` gives them
``set_input_delay 982.8 -clock clk -max``. The arrivals in the functional mode are these
(ps, early and late, the build of commit 7372c8d for the tile and a09e60f for the top):

=========  ========  =============  =============  =============
level      clock     slow           typical        fast
=========  ========  =============  =============  =============
dtf_tile   ``clk``   147.8, 179.6   110.4, 131.0   88.8, 106.4
dtf_top    ``clk``   361.1, 422.8   274.0, 316.2   225.4, 257.6
dtf_top    ``hclk``  195.8, 223.7   146.9, 168.1   121.3, 138.7
dtf_top    ``tck``   193.9, 221.7   145.9, 166.7   120.5, 137.6
=========  ========  =============  =============  =============

A chip that balances its tree to the engine's port registers, as the Clocks section asks,
sees the same arrival at its own registers, and the budgets then hold between them. Plain
port delays get no clock reconvergence credit for the part of the tree that the port
register shares with the reference register, so a port path reads up to a few ps worse with
these files than with the sign-off SDC.

``make handoff-check`` reads each level's netlist and SPEF from the hand-off folder with each
mode's file at the slow and the fast corner, in a timer session of its own (``sta``,
``scripts/handoff_check.tcl``) that loads nothing but the kit's Liberty, the kit's SRAM
views and, at the top, the tile's Liberty from the hand-off folder. A check fails on any
message while the SDC is read, on an endpoint that ``check_setup`` reports unconstrained, on
a loaded driver without parasitics or on a negative slack. A spare flop's clock pin, which a
tie cell drives, is passed over and counted. The check of the hand-off folder of the release
run (release-1.0) gave these worst slacks, in ps, with that run's sign-off in parentheses:

=========  =============  ===============  =============  ===============  ============
level      mode           setup, slow      hold, slow     setup, fast      hold, fast
=========  =============  ===============  =============  ===============  ============
dtf_tile   func, bist,    +21.9 (+25.4)    +29.1          +121.2           +7.5 (+7.1)
           jtag
dtf_tile   shift          +298.6           +29.1          +388.5           +7.5 (+7.1)
dtf_top    func, jtag     +32.9 (+51.6)    +25.1          +335.5           +7.9 (+6.8)
dtf_top    bist           +44.0            +25.1          +344.8           +7.9 (+6.8)
dtf_top    shift          +162.1           +25.1          +500.9           +7.9 (+6.8)
=========  =============  ===============  =============  ===============  ============

The figures differ from sign-off's mainly because sign-off extracts its own parasitics, while
the hand-off SPEF is the router's extraction. On the same SPEF, the sign-off SDC and the
hand-off file agree, as a comparison on the build of commit a09e60f showed (+13.0 ps setup and
+32.9 ps hold at the slow corner with either). Plain port delays also lose the reconvergence
credit described above, a few ps on a port path.

The kit's clock gate cells carry the condition ``(ENA) + (!ENA * SE)`` on their clock arc.
With the test enable held by case analysis, as in ``shift``, the timer drops that arc, and
the registers behind each gate lose their clock and show up as unconstrained endpoints
(4,827 in the tile's ``shift`` mode with the kit's own views). The check therefore reads
run-time copies of the kit's sequential Liberty with that condition removed, which make
writes beside its logs, and with them every mode of both levels is fully constrained. A
chip team that times the engine with the kit's views in OpenSTA needs the same copy. The
hand-off ships no changed kit file.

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
the same bits of ``scan_out``, both through AND gates on the scan enable, so the top adds no
inversion. Outside scan shift the tile chains' ports are therefore held apart from the
tiles, and no path from a scan port is timed at the core clock.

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
otherwise. They count from the clock arrival at the port registers, which the hand-off SDC
adds to each delay (Hand-off constraints above). The constraints drive each input with ``BUFx4_ASAP7_75t_R`` and load each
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

``jtag_tdo`` and ``jtag_tdo_en`` are launched on the falling edge of ``tck``.

Outline and pins
~~~~~~~~~~~~~~~~

The pin tables below come from each level's final DEF (``make handoff-pin-map``). The top's
signal pins are on M4 along the west edge and on M5 along the south and north edges, and the
tile's are on M5. The stream and clock pins sit in the middle of the south and north edges,
over the centre region.

.. Generated by scripts/pin_map.py from build/top/final/dtf_top.def, release-1.0.

``dtf_top`` measures 724.896 by 120.690 um, with its origin at the south-west corner, and has
602 signal pins. Positions are pin centres in um, counted from the west end of the south and
north edges and from the south end of the west and east edges.

West edge, 167 pins:

================  =========  =====  ====  =======  =======
pin or bus        direction  layer  pins  from     to
================  =========  =====  ====  =======  =======
scan_in[35:0]     input      M4     36    1.596    11.964
scan_en           input      M4     1     10.812   10.812
jtag_tck          input      M4     1     12.252   12.252
jtag_trst_n       input      M4     1     12.540   12.540
jtag_tms          input      M4     1     12.828   12.828
jtag_tdi          input      M4     1     13.116   13.116
hclk              input      M4     1     13.404   13.404
hresetn           input      M4     1     13.692   13.692
ahb_hsel          input      M4     1     13.980   13.980
ahb_hready        input      M4     1     14.268   14.268
ahb_htrans[1:0]   input      M4     2     14.556   14.844
ahb_hwrite        input      M4     1     15.132   15.132
ahb_hsize[2:0]    input      M4     3     15.420   15.996
ahb_haddr[11:0]   input      M4     12    16.284   19.452
ahb_hwdata[31:0]  input      M4     32    19.740   28.668
ahb_hrdata[31:0]  output     M4     32    98.652   107.580
ahb_hresp         output     M4     1     107.868  107.868
ahb_hreadyout     output     M4     1     108.156  108.156
jtag_tdo_en       output     M4     1     108.444  108.444
jtag_tdo          output     M4     1     108.732  108.732
scan_out[35:0]    output     M4     36    109.020  119.100
================  =========  =====  ====  =======  =======

South edge, 305 pins:

================  =========  =====  ====  =======  =======
pin or bus        direction  layer  pins  from     to
================  =========  =====  ====  =======  =======
hit0_valid        input      M5     1     304.092  304.092
hit0_last         input      M5     1     304.476  304.476
hit0_ready        output     M5     1     304.860  304.860
hit0_data[63:0]   input      M5     64    305.244  329.436
hit2_valid        input      M5     1     329.820  329.820
hit2_last         input      M5     1     330.204  330.204
hit2_ready        output     M5     1     330.588  330.588
hit2_data[63:0]   input      M5     64    330.972  355.164
rst_n             input      M5     1     355.548  355.548
clk               input      M5     1     355.932  355.932
strip_valid       input      M5     1     356.316  356.316
strip_last        input      M5     1     356.700  356.700
strip_ready       output     M5     1     357.084  357.084
strip_data[31:0]  input      M5     32    357.468  369.372
hit1_valid        input      M5     1     369.756  369.756
hit1_last         input      M5     1     370.140  370.140
hit1_ready        output     M5     1     370.524  370.524
hit1_data[63:0]   input      M5     64    370.908  395.100
hit3_valid        input      M5     1     395.484  395.484
hit3_last         input      M5     1     395.868  395.868
hit3_ready        output     M5     1     396.252  396.252
hit3_data[63:0]   input      M5     64    396.636  420.828
================  =========  =====  ====  =======  =======

North edge, 130 pins:

================  =========  =====  ====  =======  =======
pin or bus        direction  layer  pins  from     to
================  =========  =====  ====  =======  =======
cand_valid        output     M5     1     337.692  337.692
cand_ready        input      M5     1     338.076  338.076
cand_data[127:0]  output     M5     128   338.460  387.228
================  =========  =====  ====  =======  =======

The east edge has no signal pins.

``VDD`` (power) has 129 shapes (129 on M9).
``VSS`` (ground) has 129 shapes (129 on M9).

.. End of the pin map of dtf_top.

The tile's pins face the top's channels, with its inputs on the south edge and its results
on the north edge.

.. Generated by scripts/pin_map.py from build/tile/final/dtf_tile.def, release-1.0.

``dtf_tile`` measures 50.112 by 96.930 um, with its origin at the south-west corner, and has 124
signal pins. Positions are pin centres in um, counted from the west end of the south and north
edges and from the south end of the west and east edges.

The west edge has no signal pins.

South edge, 70 pins:

===============  =========  =====  ====  ======  ======
pin or bus       direction  layer  pins  from    to
===============  =========  =====  ====  ======  ======
cfg_data[15:0]   input      M5     16    1.884   12.636
scan_in[3:0]     input      M5     4     7.932   42.876
cfg_addr[5:0]    input      M5     6     13.308  16.668
cfg_valid        input      M5     1     17.340  17.340
tile_id[2:0]     input      M5     3     18.012  20.028
rst_n            input      M5     1     20.700  20.700
scan_en          input      M5     1     21.372  21.372
seed_valid       input      M5     1     22.044  22.044
seed_data[35:0]  input      M5     36    22.716  48.252
clk              input      M5     1     25.404  25.404
===============  =========  =====  ====  ======  ======

North edge, 54 pins:

==============  =========  =====  ====  ======  ======
pin or bus      direction  layer  pins  from    to
==============  =========  =====  ====  ======  ======
res_data[47:0]  output     M5     48    2.172   46.236
scan_out[3:0]   output     M5     4     8.220   42.780
res_valid       output     M5     1     47.100  47.100
seed_credit     output     M5     1     47.964  47.964
==============  =========  =====  ====  ======  ======

The east edge has no signal pins.

``VDD`` (power) has 18 shapes (18 on M6).
``VSS`` (ground) has 18 shapes (18 on M6).

.. End of the pin map of dtf_tile.

Power and bumps
---------------

The engine has one supply pair, VDD and VSS, with no power domains. The top brings them
out as M9 straps, 1.8 um wide with a strap of each net every 5.6 um, for one bump array at
50 um pitch centred on the die: 15 columns at x = 12.448 + 50i um and three rows at
y = 10.345, 60.345 and 110.345 um, VDD where column plus row is even and VSS elsewhere, so
23 VDD and 22 VSS bumps, and no two bumps of any nets closer than 50 um. Each 16 um pad is
joined to the two or three M9 straps of its own net that it covers, along its whole length.
``build/top/floorplan/dtf_top.bumps.csv`` lists the sites and ``signoff/dtf_top.bumps.toml``
the joints. The IR-drop budget of the block runs from the bumps to the cells and assumes a
bump on each site. Drop before the bumps is the chip's.

At the sustained workload the engine takes 143.4 mW (run release-1.0). Of that, 121.5 mW is in
the macros: each tile at the 8.92 mW of its own full-rate run, and each SRAM at its Liberty
power plus the specification's figure (2.0, 1.5 or 1.2 mW). That is about 6.2 mW a VDD bump.
The static drop from the bumps reads 1.37% (VDD) and 1.26% (VSS) at the top and 0.26% and 0.27%
in a tile, 2.04% and 1.91% together at 1.25 times the power. The SRAM figures are the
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
own TAP or pad ring. IDCODE reads 0x20471001 in revision 1.1 and 0x10471001 in 1.0, with the
manufacturer field zero in both. Changing that field is a change to the RTL and to the
layout.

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
dtf_top    66      726    in the centre's fence around the SRAM block: 29 on its west side
                          (groups 00 to 28, x = 237 to 303 um), 28 on its east side (29 to 56,
                          x = 418 to 487 um), 5 in the band north of the SRAMs (57 to 61,
                          y = 109.4 um) and 4 south of them (62 to 65, y = 4.3 um)
=========  ======  =====  ====================================================================

Every tile copy has its own 14 groups, so the engine holds 178 groups in all. The groups of a
level are about 1% of its synthesized cells (the count that the planned sizes of 15,000 and
70,000 cells use). Repair and the clock trees add cells later, so against the final layouts
the spares are 0.94% of the tile's 16,333 cells and 0.71% of the top's 102,151 (release-1.0).
The exact place of each group is in the level's DEF and in its placement log (lines
``spares:``). These are the spares of release 1.0, and Revision 1.1 below gives those that the
change leaves.

To use a spare, move its inputs from the tie net to the new signals, connect its output,
and route the changed nets again. Cells and base layers stay where they are.

Revision 1.1
------------

Revision 1.1 is made by a metal-only ECO on the top of release 1.0. The outline, pins, cells,
placement and fill are those of 1.0, and so is the tile with its views. Only the top's metal
and via masks change. For the chip, three things differ (Engine interface): bit 6 of
``STATUS`` is the sticky drop flag ``DROPPED``, ``REVISION`` at 0x048 reads 0x0000_0101, and
IDCODE reads 0x20471001. Firmware should read ``REVISION`` before it relies on ``DROPPED``.
1.0 reads zero there and has no drop flag, so on 1.0 firmware polls the nine drop counters as
before.

Unscanned flops
~~~~~~~~~~~~~~~

The new logic uses six spare flops, which are plain flops without a scan input, so they join
no chain. The chains, their lengths and the chain definitions are those of 1.0. Each of the
six takes its clock from a leaf net of the ``clk`` tree, and a core reset clears it.

=====================================================  ==========================  ==================
role                                                   RTL register                instance
=====================================================  ==========================  ==================
drop step seen, hit loaders                            ``u_core.drop_seen[0]``     ``spare_37_flop_0``
drop step seen, strip loader                           ``u_core.drop_seen[1]``     ``spare_04_flop_0``
drop step seen, doublet builders (group and list)      ``u_core.drop_seen[2]``     ``spare_11_flop_0``
drop step seen, dispatch (quadruplets)                 ``u_core.drop_seen[3]``     ``spare_14_flop_0``
drop step seen, candidate buffer                       ``u_core.drop_seen[4]``     ``spare_23_flop_0``
drop flag, ``STATUS[6]``                               ``u_regs.dropped``          ``spare_10_flop_0``
=====================================================  ==========================  ==================

Pattern generation must treat the six as non-scan flops whose state is unknown, as it treats
the first flop of each synchronizer. The flag reaches the scanned read-data register
``u_regs.ahb_rdata[6]`` on a read of ``STATUS``, so that capture is unknown too. The local ORs and the flag's own gates are therefore not covered by the scan test. The six
flops take any state during a scan test, so apply a core reset after it, as every other core
register needs.

Spares after the change
~~~~~~~~~~~~~~~~~~~~~~~

The top holds 66 spare groups (Spare cells above). Revision 1.1 uses some of their cells for
the local ORs, the flag, the repeaters, the ``REVISION`` decode and the IDCODE bits. What it
uses and leaves is this:

=========================  ==============  ==================  ==================
cell                       in 66 groups    used by 1.1         left after 1.1
=========================  ==============  ==================  ==================
``NAND2x1_ASAP7_75t_R``    132             29                  103
``NOR2x1_ASAP7_75t_R``     132             24                  108
``INVx2_ASAP7_75t_R``      132             2                   130
``BUFx2_ASAP7_75t_R``      66              1                   65
``AOI22x1_ASAP7_75t_R``    66              3                   63
``DFFHQNx1_ASAP7_75t_R``   66              6                   60
``TIELOx1_ASAP7_75t_R``    66              0                   66
``TIEHIx1_ASAP7_75t_R``    66              0                   66
=========================  ==============  ==================  ==================

Groups with cells used by 1.1 (run eco-1): 04 to 17, 19, 20, 23, 24 and 37. The tie cells of a used
group still hold its free cells' inputs. An unused cell of a used group
keeps its inputs on the group's tie nets, and a later ECO can take it as before. The tile's
spares are all left.

Revision 1.2
------------

Revision 1.2 has the function of 1.1 with six faults mended (run repair-1), and is a new layout of
the top at 800 MHz. The tile is that of 1.0, and the top's outline, pin order and places, macro
places and bumps are those of 1.0, so 1.2 drops into the same slot. For the chip, these differ
from 1.1 (Engine interface):

* ``REVISION`` reads 0x0000_0102. IDCODE reads 0x20471001, as in 1.1.
* An AHB access that a core reset catches ends with ERROR, never OKAY with cleared data. Each
  access takes about four ``hclk`` cycles more than in 1.1, for the closing half of its
  handshake.
* ``STATUS[5]`` stays set from the end of a crossing's dispatch until its release, so the wait
  for ``STATUS`` bits 1 to 5 before a BIST start (Memory BIST above) now holds as written, and
  ``STATUS`` reads 0x25 rather than 0x5 while a dispatch has fits out.
* The builders hold a full crossing's sweep for fewer cycles, so its dispatch starts earlier and
  ``DEADLINE`` cuts less: 21 to 32 cycles earlier in the bench's crossings whose groups of 4x4
  seeds lie 13 to 16 steps apart, and 117 cycles earlier with the groups 9 steps apart (Engine
  specification, Bank budget).

Its hand-off (``make handoff``) has its own netlists, parasitics, timing views, constraints and
chain definitions. The chains are stitched in 1.2's placement order, 36 as in 1.0, with the top's
four of 4,193 and 4,194 flops, and pattern generation needs the new chain definitions. The drop
flag and its ``drop_seen`` registers are ordinary scan flops, so the unscanned flops of revision
1.1 above do not apply. The read data register ``u_regs.ahb_rdata`` and the TAP's status copy are
no longer cleared by a core reset, because each is written before it is used. Each tile keeps its
14 spare groups. The top holds 64 groups, 1% of its 70,125 synthesized cells, where 1.0 held 66 for
71,914, placed by the same rule, all unused.

Revision 2.0: the 900 MHz grade
-------------------------------

The 900 MHz grade (``dtf_tile_900`` and ``dtf_top_900``) has the function of revision 1.1 and
drops into the same slot as the 800 MHz engine: outline, pin order and pin places, macro places
and bumps are those of release 1.0 at both levels, which an own check compares with the released
final DEFs. ``clk`` runs at up to 900 MHz, and BIST runs at that clock too. ``hclk``, ``jtag_tck``
and every other port rule above stay as they are, and so do the stream and AHB port budgets in
absolute figures. The grade's SRAM power counts at the 800 MHz figures scaled by 900/800 (2.25 mW
a 256x64, 1.6875 mW a 128x64 and 1.35 mW a 256x32).

``REVISION`` and IDCODE read as in 1.1, because registers and function are those of 1.1. The two
grades cannot be told apart through the engine, so the chip must tell them apart by its own
identification (its part number or its own IDCODE), and firmware must take the engine's clock
limit from there.

The grade is a new layout, not a change of 1.0. Its hand-off (``make GRADE=900 handoff``) has its
own netlists, parasitics, timing views at 900 MHz, constraints and chain definitions. Its chains
are stitched in its own placement order, 36 of them as in 1.0, and the drop flag and its five
``drop_seen`` registers are ordinary scan flops there, so the unscanned flops of revision 1.1
above do not apply to it. Pattern generation needs the grade's own chain definitions. The grade keeps the
66 spare groups of 1.0 at the top and the 14 of each tile, in the same places, all unused.

The top's chains pass between ``clk`` and ``hclk`` flops through lockup latches, as in 1.0. At
1,111 and 2,500 ps the two clocks line up only every 2.78 us, so outside shift the grade bounds these
scan hops as crossings are bounded. The top's hand-off SDC for func, bist and jtag lists them
under a heading of their own, with two lines for the latches of the grade's top:

* ``set_max_delay -ignore_clock_latency`` of 1,111 ps from the latches to the ``clk`` and ``hclk``
  flops
* ``set_false_path -hold`` on the same paths

The shift files carry neither line and time the hops in full, with both clocks from one 100 MHz
source in phase. A chip that merges the engine's constraints into its own must keep both lines.
Without them the timer pairs ``clk`` and ``hclk`` edges 28 ps apart on these paths, and a plain
false path in their place would leave the hops without any bound.

Revision 3.0: the power-recovered 800 MHz part
-----------------------------------------------

The power-recovered part (``dtf_tile_lp`` and ``dtf_top_lp``) has the function of revision 1.1 at
800 MHz and is implemented again for power: synthesis weighed by the workload, placement and
repair that price its power, and clock trees of smaller leaf buffers. Its outline, pins, macro
places and bumps are those of release 1.0, so it drops into 1.0's slot. Clocks, modes, port
budgets, the 36 chains and their limits, lockup latches and spare groups are those of 1.0, and
``REVISION`` and IDCODE read as in 1.1. As with the 900 MHz grade, the chip must tell the part
apart by its own identification.

Its hand-off (``make GRADE=lp handoff``) has the same files as the table above, from the part's own
netlists, parasitics and timing views at 800 MHz, and its own chain definitions, since its chains
are stitched in its own placement order. Pattern generation needs those. The drop flag and its
``drop_seen`` registers are ordinary scan flops, so the unscanned flops of revision 1.1 do not
apply. The hand-off SDC is that of 1.0.

At the sustained workload a tile of the part takes 8.239 mW and the engine 136.69 mW, against 8.919
and 143.4 mW in 1.1 (run lp-closure-2). The clock trees give the most of it (a
tile's tree 0.95 mW against 1.35, the top's 4.37 against 5.42), then the repair buffers and the
combinational logic. The flops' own power and clock pins, fixed by the RTL, are unchanged.
The static drop reads 0.33% in a tile and 1.36% at the top, 2.11% together at 1.25 times the
power.

Estimates
---------

The kit's SRAM views are typical-only (0.7 V, 25 C). Figures that rest on them are
estimates: timing through an SRAM at the slow and fast corners, the top's Liberty
where an arc passes an SRAM, the SRAMs' power (taken at the fixed figures of 2.0, 1.5 and
1.2 mW), and the top's IR drop. The figures for timing, power, IR drop, cell counts,
chain lengths and clock insertion delay come from the final layouts of the release run
(``runs/release-1.0.rst``).
