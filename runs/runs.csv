run,date,level,stage reached,WNS (ps),TNS (ps),hold (ps),overflow,DRC count,cell area (um2),cells
tile-synth-1,2026-12-22,dtf_tile,synthesis,-73.3,-3148.0,,,,2242.8,13758
tile-place-1,2026-12-22,dtf_tile,placement,30.9,0.0,-1.2,0,,2550,14264
tile-synth-2,2026-12-22,dtf_tile,synthesis,-86.7,-3179.8,,,,2382.7,14666
tile-place-2,2026-12-22,dtf_tile,placement,25.1,0.0,-1.1,0,,2709,15095
top-place-1,2026-12-22,dtf_top,scan stitching (failed),,,,,,,3249
top-place-2,2026-12-22,dtf_top,placement,-1280.8,-432337.7,2.1,441,,15381,102098
top-place-3,2026-12-22,dtf_top,placement,-534.2,-9654.9,2.0,15,,15381,102098
top-place-4,2026-12-22,dtf_top,placement,-546.1,-9843.3,2.9,25,,15338,101506
tile-route-1,2026-12-22,dtf_tile,sign-off,32.1,0.0,5.8,0,0,2805.3,16067
tile-route-2,2026-12-22,dtf_tile,sign-off,34.6,0.0,6.8,0,0,2811.1,16108
tile-route-3,2026-12-22,dtf_tile,sign-off,38.2,0.0,6.6,0,0,2809.6,16154
tile-place-3,2026-12-22,dtf_tile,placement,47.5,0.0,-0.9,0,,2723,15341
ci-1,2026-12-22,dtf_top,placement (CI),76.2,0.0,2.6,3,,14193,92741
top-place-5,2026-12-22,dtf_top,placement,32.3,0.0,1.8,4,,14265,94178
top-route-1,2026-12-22,dtf_top,global route repair (stopped),-2024.7,-1545242.6,,174730,,,
top-route-2,2026-12-22,dtf_top,routed and extracted,-23.6,-58.5,4.7,627,0,14865,98686
top-route-3,2026-12-22,dtf_top,routed with ECO (flow),9.6,0.0,8.0,613,0,,
top-signoff-1,2026-12-22,dtf_top,whole sign-off (FAIL),5.4,0.0,6.8,,0,14811,98093
tile-signoff-2,2026-12-22,dtf_tile,whole sign-off (PASS),38.2,0.0,6.6,0,0,2809.6,16154
mutants-2,2026-12-22,dtf_tile,mutants with unit bench,,,,,,,
gatesim-2,2026-12-22,both,gate-level runs on final netlists,,,,,,,
top-route-4,2026-12-22,dtf_top,routed with ECO margin 30 ps (flow),15.2,0.0,8.0,613,0,,
top-signoff-2,2026-12-22,dtf_top,whole sign-off (OPEN on size),17.0,0.0,6.8,,0,14811,98093
checks-1,2026-12-22,both,flat timing and own checks,3.5,0.0,6.8,,,,
ci-2,2026-12-22,both,CI on a clean clone (pass),,,,,,,
spares-1,2026-12-22,dtf_tile,routed with spare cells (sign-off subset),25.4,0.0,7.1,,,2824.8,16333
spares-1,2026-12-22,dtf_top,routed with spare cells (sign-off subset),-43.9,-102.1,7.0,,,14992,98798
tile-bench-1,2026-12-22,dtf_tile,whole sign-off with its own bench and --release (PASS),38.2,0.0,6.6,,0,2809.6,
top-route-5,2026-12-22,dtf_top,routed with ECO after RTL outline and grid changes (flow),40.5,0.0,8.1,,0,,
closure-1,2026-12-22,dtf_top,clean-clone make signoff (FAIL crossings and electrical; stopped),,,,,0,,
closure-3,2026-12-23,dtf_tile,clean-clone make signoff (PASS; --release PASS),25.4,0.0,7.1,,0,2824.8,16333
closure-3,2026-12-23,dtf_top,clean-clone make signoff (PASS),51.6,0.0,6.8,,0,14924.9,102151
closure-3-release,2026-12-23,both,signoff run --release on the closure-3 build (PASS at both levels),,,,,0,,
release-1.0,2026-12-23,dtf_tile,clean-clone make signoff at v1.0 (PASS; --release PASS),25.4,0.0,7.1,,0,2824.8,16333
release-1.0,2026-12-23,dtf_top,clean-clone make signoff at v1.0 (PASS; --release PASS),51.6,0.0,6.8,,0,14924.9,102151
eco-1,2026-12-23,dtf_top_eco1,metal-only ECO on the release-1.0 build (30 checks pass; record failed on power),50.8,0.0,6.7,,0,14924.9,102151
release-1.1,2026-12-23,dtf_tile,clean-clone make signoff at c9e5ae8 (PASS; --release PASS),25.4,0.0,7.1,,0,2824.8,16333
release-1.1,2026-12-23,dtf_top,clean-clone make signoff at c9e5ae8 (PASS; --release PASS),51.6,0.0,6.8,,0,14924.9,102151
release-1.1,2026-12-23,dtf_top_eco1,clean-clone make signoff at c9e5ae8 (PASS; --release PASS),50.8,0.0,6.7,,0,14924.9,102151
g900-baseline,2026-12-24,dtf_tile_900,1.0 tile layout timed at 1.111 ns (sign-off timing),-107.0,,7.1,,,2824.8,16333
g900-baseline,2026-12-24,dtf_top_900,1.0 top layout timed at 1.111 ns (classes; scan hop artefact -506.6),-88.7,,0.8,,,14924.9,102151
g900-tile-1,2026-12-24,dtf_tile_900,final (provisional port split),46.9,0.0,8.7,0,0,,
g900-tile-2,2026-12-24,dtf_tile_900,sign-off PASS (27 checks),20.8,0.0,8.7,0,0,2902.5,17073
g900-top-3,2026-12-24,dtf_top_900,final; sign-off slack 96 of 96,33.7,0.0,7.9,0,0,,99624
g900-top-4,2026-12-24,dtf_top_900,sign-off: electrical failed (enable tree slew 338 ps),27.8,0.0,7.7,0,0,,98165
release-2.0a,2026-12-24,dtf_top_900,clean-clone make signoff-900 at 0fa4e2a (FAIL: constrained and exceptions; open: bench),28.7,0.0,7.4,0,0,14994.4,98451
release-2.0b,2026-12-24,dtf_tile_900,clean clone of 3e094e1 stage by stage (PASS; --release PASS),20.8,0.0,8.7,,0,2902.5,17073
release-2.0b,2026-12-24,dtf_top_900,clean clone of 3e094e1 stage by stage (OPEN: test=dropped listed miss),38.3,0.0,6.8,,0,14878.0,98195
sweep-1,2026-12-24,dtf_top_eco1 and dtf_top_900,drop-flag sweep corrected (bench 17 of 17 at 1.25 and 1.112 ns; 1.3 ns passes; late flag fails),,,,,,,
g900-flat,2026-12-24,dtf_top_900,flat path in tile 4 read in both timers (+5.8 with tied-input model; +31.7 without),5.8,,6.8,,,,
release-2.0,2026-12-24,dtf_tile_900,clean-clone make signoff-900 at 99a1435 (PASS; --release PASS),20.8,0.0,8.7,,0,2902.5,17073
release-2.0,2026-12-24,dtf_top_900,clean-clone make signoff-900 at 99a1435 (PASS; --release PASS),38.3,0.0,6.8,,0,14878.0,98195
lp-baseline,2026-12-24,dtf_tile_lp and dtf_top_lp,power of the 1.1 layouts under the part's configurations (8.9192 and 143.38 mW),,,,,,,
lp-levers,2026-12-24,dtf_tile_lp,each lever judged by the estimate at the final layout (8.978 released to 8.297 chosen),34.8,0.0,7.0,,,2839.9,16939
lp-levers,2026-12-24,dtf_top_lp,three top layouts by sign-off's power check (engine 136.80; 136.62 chosen; 137.76),22.8,0.0,6.2,,,,
lp-closure-1,2026-12-24,dtf_tile_lp,whole sign-off PASS (8.239 mW),43.5,0.0,6.5,,0,2839.9,16939
lp-closure-1,2026-12-24,dtf_top_lp,whole sign-off PASS (136.62 mW); flat hold -1.4 ps on the stream inputs,32.1,0.0,3.9,,0,14598.9,99305
lp-closure-2,2026-12-24,dtf_top_lp,whole sign-off PASS (136.69 mW) with hold padded to 14 ps; flat +36.9 setup +4.5 hold; own checks and gate-level runs pass,28.5,0.0,11.6,,0,14811.5,101898
repair-1,2026-12-25,dtf_top,placement stopped: chain 3 hop 61.5 um (mends 1 to 5),,,,,,,
repair-1,2026-12-25,dtf_top,routed with mends 1 to 5 after the stitch fix (flow's own timer),81.8,0.0,8.0,,0,,
r12-closure,2026-12-25,dtf_tile,whole sign-off PASS (27); rebuilt byte-identical to 1.0,25.4,0.0,7.1,,0,2824.8,16333
r12-closure,2026-12-25,dtf_top,one ECO round left -83.7 ps on its new wires; second round +5.3 ps (flow's own timer),-83.7,-139.2,7.5,,0,,
r12-closure,2026-12-25,dtf_top,whole sign-off PASS (29); flat +7.5 setup +5.4 hold; own checks and gate-level runs pass,20.7,0.0,5.4,,0,14694.2,99267
r12-ci,2026-12-25,dtf_top,placed netlist equal to the RTL with open values of the RTL free (56 s); clean-clone CI 12 of 12 in 1627 s,,,,,,,
release-1.2,2026-12-25,dtf_tile + dtf_top,clean-clone make signoff-800 of 6d60e3e: layouts equal to r12-closure; sign-off PASS (26/28 with lock not applicable); --release PASS (28/30); top scan shift passed on a second run,20.7,0.0,5.4,,0,14694.2,99267
budget-1,2026-12-25,dtf_top,RTL simulation: bank budget of four full crossings (builders hold the sweep 18 to 88 cycles); bench 17 of 17 and 24 of 24 on the netlists; fails every check one cycle tighter and on 1.1,,,,,,,
