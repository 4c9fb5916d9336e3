Gate-level runs on the final netlists (gatesim-2)
=================================================

``make gatesim`` now runs on the routed netlists of both levels (``build/tile/final/dtf_tile.v``,
``build/top/final/dtf_top.v``), after the chain definitions of the hand-off are traced through
them. The shift vectors still come from the placement's chain files. Timing repair put pairs of
inverters on 26 hops of the tile's chains (52 inverters), which leave every flop's polarity as it
was but break the per-flop inversion counts that ``scripts/scan_patterns.py`` checks. The traced
definitions prove that order, lengths and polarity are unchanged.

=========================================  ===========================================
run                                        result
=========================================  ===========================================
tile shift, 4 chains                       pass, 1,820 cycles, 0 mismatches
top shift, 36 chains                       pass, 8,474 cycles, 0 mismatches
reset, no unknown output, tile and top     pass on netlists and RTL
BIST from AHB, 13 memories                 pass, mask 0x0000
BIST from the TAP, injected faults         names ID 5 address 77, ID 9 address 200,
                                           ID 12 address 3
=========================================  ===========================================

Each check failed on its bad input (``make gatesim-selftest``): a broken chain (``chain 2: 2178
of 4302 bits differ``), shift without ``SCAN_MODE`` (all 36 chains fail), an AHB fault (mask
0x0800, ID 11), an unknown output (``hit2_ready is x``) and a chain file with the wrong parity.

The sign-off command's own gate-level check of the top then failed 22 of 22 in its first whole
run. Two causes were found. The tile's credit check fired at the first clock edge of a random
start, before any reset had acted, so the tile's checks now wait for a reset. The SRAM fault
model did not match the instance names of the flattened netlist that the command simulates
(``u_u_doublet_list_12.u_mem``), so it injected nothing and the BIST found no fault. It now
takes an escaped or ``u_``-prefixed name as a component's start. With both fixed the check
passed 22 of 22 (run dtf_top.gatesim) and in the whole run that followed.
