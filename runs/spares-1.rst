Spare cell groups at both levels (spares-1)
===========================================

Both levels now place spare cell groups for metal-only ECOs in ``flow/common/spares.tcl``, which
the placement step of each level sources right after global placement. A group is two NAND2, two
NOR2, two inverters, a buffer, an AOI22 and a plain flop, with a TIELO and a TIEHI that hold all
their inputs. No output is connected. The step counts the level's cells, takes 1% of them in
whole groups, lays a grid over the open area (the tile's core, the top's centre fence) and finds
the nearest row span for each group that is clear of taps, macros and their halos, and earlier
groups. The cells are fixed in place, and the gates and ties are dont_touch. Integration notes
(Spare cells) list the groups.

The tile got 14 groups (154 cells against 14,666 synthesized) and the top 64 groups (704 cells
against 69,404)::

    spares: 14 groups of 11 cells, 154 cells against 14666 of the level (1.05%)
    spares: 64 groups of 11 cells, 704 cells against 69404 of the level (1.01%)

The spare flops first stopped the tile's placement, because their tied clock pins are
unclocked registers to the timer::

    Error: place.tcl, 37 timing setup is not clean:
    Warning: There are 14 unclocked register/latch pins.
      spare_00_flop_0/CLK

The stage's check now passes over a clock pin that a tie cell drives and prints the count
(``constraints: 14 spare flops with their clocks tied off``). Any other unclocked register still
stops the stage. Sign-off's ``constrained`` and ``clocks`` checks passed on the tile with these flops
in it.

What the later steps do with the spares was read from the final layouts. All 154 and 704 cells
are still there, fixed, with the same connections, after repair, both trees, the top's ECO and
fill. The tree builder found the same 16,797 clock sinks at the top with and without the spares,
and the chains kept their lengths (845 to 846 flops in the tile, 4,172 to 4,173 at the top) with
no flop left out. The floorplan targets script now counts the groups (item ``spares``). It failed
as it must on the tile's final DEF with all groups taken out and with seven of the 14 left::

    spares         FAIL  0 groups, 0 cells, 0.00% of 15000 planned (1% within a quarter), ...
    spares         FAIL  7 groups, 77 cells, 0.51% of 15000 planned (1% within a quarter), ...

Sign-off
--------

We ran ``signoff run -j 4 signoff/dtf_tile.toml --only
structure,equiv,lvs,placement,slack,electrical,constrained,clocks`` (out folder
``build/signoff/sp_tile``) and the same on the top (``build/signoff/sp_top``). The tile passed all
eight. The top passed structure, equiv, lvs, placement, electrical,
constrained and clocks, and failed slack. DRC was not run at the top, where it
takes about 75 minutes. The placed netlists of both levels also passed equivalence with the RTL
(``make tile-equiv``, ``make top-equiv``), and the tile passed ``make tile-early``.

No ``[[allow]]`` entry was added. The structure check flags nothing in the spares (no unlisted
constant output, unread input or undriven net), and it fails an entry that matches no finding. A
probe configuration with ``what = "constant_output"`` and ``names = ["spare_*"]`` gave::

    fail listed: 1 [[allow]] names that match no finding: constant_output spare_*

Timing
------

The tile lost 13 ps of setup slack at sign-off and gained a little hold, with the same netlist.
The top is not comparable with top-signoff-2 alone, because the tile's new placed views made
synthesis of the top run again (69,425 cells against 69,262). We therefore built a control from
the same synthesized top and the same tile, with the top's spare step left out.

=====================================  ==============  =============  ==============  ==============
figure                                 tile-route-3    spares-1       control, no     spares-1
                                       (tile)          (tile)         top spares      (top)
=====================================  ==============  =============  ==============  ==============
setup WNS, slow corner, sign-off       +38.2 ps        +25.4 ps       +27.7 ps        -43.9 ps
hold WNS, fast corner, sign-off        +6.6 ps         +7.1 ps        +7.6 ps         +7.0 ps
setup WNS func, slow, flow extraction  +24.6 ps        +21.8 ps       +34.5 ps        -27.8 ps
hold WNS, fast, flow extraction        +9.0 ps         +7.6 ps        +8.2 ps         +8.1 ps
cell area (flow)                       2,835 um2       2,850 um2      59,625 um2      59,900 um2
clock buffers of clk at the top        --              --             656             762
clock tree depth of clk at the top     --              --             12 levels       14 levels
=====================================  ==============  =============  ==============  ==============

top-signoff-2, without spares at either level, read +17.0 ps setup and +6.8 ps hold at the top.
The control's sign-off figures come from ``signoff run -j 4 signoff/dtf_top.toml --only slack`` on
its own final layout, which passed in every mode and corner.

The top misses setup by 43.9 ps in func, bist and jtag, on three tile scan inputs of the far east
tile::

    fail setup/func/SS: -0.043921 ns (at least 0), scan_in[34] to u_tile7/scan_in[2]; 3 of 34997 endpoints miss, by 0.1021 ns in all

This is the path from the west edge across the whole die that top-route-3 already found tight.
We timed it in both final layouts in a session of our own (flow extraction, slow corner):

=================================================  =========  =========
``scan_in[34]`` to ``u_tile7/scan_in[2]``          control    spares-1
=================================================  =========  =========
mean clock arrival that the input budget counts    407.7 ps   470.1 ps
from
clock arrival at ``u_tile7/clk``                   226.1 ps   273.7 ps
port to tile pin                                   426.4 ps   562.4 ps
buffers on the way                                 15         24
slack                                              +124.8 ps  -27.8 ps
=================================================  =========  =========

Most of the loss is in the data path. The spares are fixed before legalization, so legalization
and the repair after it start from slightly different places, and in this run the placement's
setup repair put nine more buffers into the long chain of slew buffers on this net. The chain
is then 136 ps slower and the ECO's repair finds nothing to gain on it. The clock tree takes
another 15 ps. The tree builder aimed at a leaf slew of 33.1 ps instead of 37.5 ps and built 762
buffers in 14 levels instead of 656 in 12, so the registers' clock moved 62 ps later and the
tile's clock pin 48 ps later. The spares do not set that aim themselves. In scratch sessions on
the spares layout's placed database the tree builder aimed at 33.1 ps with the spares and with
all of them deleted first, and on the control's placed database it aimed at 37.5 ps with and
without 64 groups added. Both effects follow from the slightly different placement, on a path
that has no margin for such a change.

Four of the top's groups stood in the band south of the SRAM block and five in the band north of
it, where the long nets between the two halves of the die cross the centre with their buffers.
A third build kept those bands free (fence boxes under 20 um high left out, all 64 groups on the
west and east sides). It did not help enough. The tree builder again aimed at 33.1 ps, the same
path read -84.3 ps after the tree, and the final layout read -12.2 ps in the flow's extraction,
so we kept the spares as they were and did not take that build to sign-off.

The miss is listed in ``signoff/pending``. The control shows that the top without its own spares
meets timing on the same netlist, so the top can also be released with the tile's spares alone.
Note that the top's setup margin on this path depends on the placement far more than on the
spares, so a later change anywhere in the centre can move it as much.

Not run
-------

DRC at either level, the bench, mutants, coverage, gatesim, power, IR drop and the project's flat
timing and IR sum were not run on these layouts. ``make checks-selftest`` was not run as a whole,
because its other cases need whole sign-off reports of both levels. Its two spare cases were run
by hand with the same commands. The first ``make tile-backend`` ended in the GDS stream with
``Terminated`` and no message from the stream script. It passed when run again.

After merging
-------------

These builds came from a branch without the RTL change that opens the tiles' scan inputs only in
scan shift. With that change the path from ``scan_in[34]`` to ``u_tile7`` is no longer timed at
the core clock in ``func``, ``bist`` and ``jtag``, so the miss above has no cause left and its
pending row was taken out when the spares were merged. The whole sign-off runs of the merged
design are in the closure record.
