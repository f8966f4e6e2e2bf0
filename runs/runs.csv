run,date,commit,stage,worst_setup_ns,tns_ns,worst_hold_ns,overflow,drc,core_area_um2,cells,timing_from
first-route,2026-12-23,d069bb7,whole sign-off,0.436,0.000,0.024,1,0,2495440,63861,sign-off
port-buffers,2026-12-23,8bcfeb4,"sign-off slack, electrical, clocks",0.765,0.000,0.101,1,0,2495440,63766,sign-off
sram-taps,2026-12-23,023ca3b,"sign-off slack, electrical",0.638,0.000,0.092,1,0,2495440,63609,sign-off
whole-signoff,2026-12-24,ef0f9c6,whole sign-off,0.638,0.000,0.092,1,0,2495440,63609,sign-off
sram-feed,2026-12-24,e80599c,"sign-off slack, electrical",0.423,0.000,0.074,0,0,2498233,63667,sign-off
whole-signoff-2,2026-12-24,e80599c,whole sign-off,0.423,0.000,0.074,0,0,2498233,63667,sign-off
freeze-signoff,2026-12-24,79e7fb6,whole sign-off (PASS),0.423,0.000,0.074,0,0,2498233,63667,sign-off
sram-clock-lead,2026-12-24,2b976a5,whole sign-off (FAIL on record only),0.552,0.000,0.096,2,0,2498233,63733,sign-off
closing-signoff,2026-12-24,acfe366,whole sign-off --record (PASS),0.552,0.000,0.096,2,0,2498233,63733,sign-off
release-try,2026-12-24,b193b0d,--release on a fresh clone (FAIL on record only),0.552,0.000,0.096,2,0,2498233,63733,sign-off
release-1.0-first,2026-12-24,227a788,fresh clone before fill: make signoff and --release (PASS both),0.552,0.000,0.096,2,0,2498233,63733,sign-off
metal-fill,2026-12-24,ec4d20e,whole sign-off of the first fill (PASS),0.552,0.000,0.096,2,0,2498233,63733,sign-off
release-1.0,2026-12-24,4eff288,fresh clone: make signoff and --release (PASS both),0.552,0.000,0.096,2,0,2498233,63733,sign-off
release-1.0.1,2026-12-24,a59fc30,fresh clone: make signoff and --release (PASS both),0.238,0.000,0.072,2,0,2498233,63733,sign-off
gather-cells,2026-12-24,d98c74d,synthesis with the gather's modules kept (gather 37457 cells),,,,,,,37457,synthesis estimate
layout-parasitics-before,2026-12-24,1e70ee1,"sign-off slack; own fill check 0.051 setup slow, 0.065 hold fast",0.238,0.000,0.072,2,0,2498233,63733,sign-off
layout-parasitics-eco-trial,2026-12-24,80620ab,"ECO stage alone on the release route; own fill check",0.140,0.000,0.100,,0,2498233,64363,fill check
layout-parasitics,2026-12-24,880c529,"sign-off slack; own fill check 0.610 setup slow, 0.090 hold fast",0.639,0.000,0.079,1,0,2498233,64300,sign-off
floorplan-1.1,2026-12-24,febfd70,first place and route of the 1.1 outline (final stage timing),0.591,0.000,0.109,1,0,2404815,59126,flow
gather-recovery,2026-12-24,fb440a7,synthesis with the units kept (gather 36643 to 30530 cells; four attempts),,,,,,,30530,synthesis estimate
release-1.1,2026-12-24,b42378a,fresh clone: make signoff and --release (PASS both),0.625,0.000,0.095,1,0,2404815,59119,sign-off
eco1-layout-1,2026-12-24,c92d058,ECO stage first routed run (stage timing; hold on frow_ready and a clock leaf of 25 sinks),0.537,0.000,0.001,0,0,2404815,,flow
eco1-layout-2,2026-12-24,b573fbe,"ECO stage, repair, fill, GDS; whole sign-off FAIL (loop through a copied buffer)",0.616,0.000,0.100,0,0,2404815,59999,sign-off
eco1-layout-3,2026-12-24,78c103e,"loop mended; whole sign-off PASS (30 checks), own checks PASS",0.616,0.000,0.100,0,0,2404815,59994,sign-off
eco1-layout-4,2026-12-24,a3bbe69,"buf_8 clock leaves; sign-off slack, electrical, clocks, frozen PASS (clock slew 127 ps)",0.472,0.000,0.100,0,0,2404815,,sign-off
release-1.2,2026-12-24,1df3137,"fresh clone: make -k -j2 signoff (PASS 1.1 and ECO), --release on the ECO (PASS), eco1-handoff and read-back",0.472,0.000,0.100,0,0,2404815,59959,sign-off
grade-placed-1,2026-12-25,19842d6,placement at 7.5 ns (folded RTL; ideal clocks),0.198,0.000,,,,,55306,flow
grade-synth-7.0,2026-12-25,19842d6,placement at 7.5 ns of a synthesis at 7.0 ns (no gain),0.196,0.000,,,,,,flow
grade-base-route,2026-12-25,29a0fde,"whole flow at 7.5 ns, folded RTL (global-route guard set aside); sign-off slack, electrical, clocks PASS; own fill check 0.073 ns",0.087,0.000,0.095,1,,,60197,sign-off
grade-m65,2026-12-25,2dcf721,"filter and gather pipeline RTL, synthesis at 6.5 ns: final stage +0.190 ns; sign-off slack, electrical, clocks PASS; own fill check 0.185 ns",0.228,0.000,0.102,,,,,sign-off
grade-m75,2026-12-25,2dcf721,"same RTL synthesized at 7.5 ns: clock tree -0.144 ns, global route -0.449 ns before repair (stage stopped)",-0.449,-0.258,,,,,53752,flow
grade-freeze-1,2026-12-25,d9ce765,"whole sign-off of both configurations: all pass but coverage and mutants (review run rv_signs fails: sign extension in the new reciprocal product stage)",0.512,0.000,0.075,,0,2404815,64102,sign-off
grade-freeze-2,2026-12-25,4cb5e39,"whole sign-off of both configurations: electrical fails on u_band_ram1 A_MEN slew (0.66 ns, limit 0.595); stopped for the ECO stage's slew repair",0.340,0.000,0.071,,,2404815,,flow
grade-release-candidate,2026-12-25,74dc03e,"whole sign-off of both configurations on the layout of the fixed freeze with the ECO stage's slew buffer: SIGNOFF PASS gudgeon (29) and gudgeon_133 (29), figures recorded",0.351,0.000,0.105,,0,2404815,,sign-off
release-1.3,2026-12-25,0c78891,"fresh clone: make -k -j2 signoff (PASS gudgeon and gudgeon_133, 30 checks each, own checks at both periods), --release on gudgeon_133 (PASS), handoff and read-back of both grades (DONE at c512cc6)",0.351,0.000,0.105,0,0,2404815,65397,sign-off
fill-1.3.1,2026-12-25,5d96324,"working build from synthesis: Metal2 and Metal3 fill of every size from 1 to 5 um, ECO view the 1.3 fill; stage DEFs to the ECO equal 1.3's; Metal2 37.35%, Metal3 39.23%; fill timing +0.338 func, +0.838 shift at 7.5 ns",0.338,0.000,0.111,,,2404815,65390,own check
drc-full-1.3.1,2026-12-25,5d96324,"the kit's whole deck (main, maximal, density, antenna) on the working GDS: 40 tables ended in 7,858 s; markers only SRAM offgrid pins 2,304, TM1.c, TM2.c",,,,,0,2404815,,kit deck
release-1.3.1,2026-12-25,986f6c9,"fresh clone: make -k -j2 signoff (PASS gudgeon and gudgeon_133, 30 checks each, own checks at both periods), --release on gudgeon_133, handoff and read-back of both grades (DONE, 0 of 1,456 arcs apart)",0.351,0.000,0.105,0,0,2404815,65390,sign-off
eco2-router-free,2026-12-25,79b8f7a,"ECO 2 metal-only stage as first written (committed in 6ea0315 with the fix), every net free in the router: 0 DRC, but 6 nets differ from the start (2 untouched nets lost a Via1)",0.345,0.000,0.106,,0,2404815,65390,stage extraction
eco2-stage,2026-12-25,6ea0315,"ECO 2 metal-only stage with every other net held: 4 pins rewired (spare_regs_buf_0 used), 4 nets routed again, 0 DRC, 0 antenna; final DEF differs from 1.3.1's in those 4 nets",0.344,0.000,0.111,,0,2404815,65390,final stage extraction
eco2-signoff-working,2026-12-25,d0acce7,"working build: sign-off of gudgeon_eco2 and gudgeon_133_eco2, 29 checks passed each, failed goals (nets_rerouted 5 against a bound of 4) and record (no rows); every own check passed",0.351,0.000,0.105,0,0,2404815,65390,sign-off
release-1.4,2026-12-25,17f993b,"fresh clone: make -k -j2 signoff (PASS gudgeon and gudgeon_133 30 checks, gudgeon_eco2 31; gudgeon_133_eco2 killed by the OOM killer beside --release and the kit's deck, then --release alone PASS 31 checks); every own check of the four; handoff and read-back (DONE with the script of 63f95ba, 0 of 1,456 arcs apart)",0.351,0.000,0.105,0,0,2404815,65390,sign-off
drc-full-1.4,2026-12-25,17f993b,"the kit's whole deck (main, maximal, density, antenna) on the release run's own GDS of ECO 2: 40 tables ended in 10,955 s; markers only SRAM offgrid pins 2,304, TM1.c, TM2.c",,,,,0,2404815,,kit deck
power-run-1,2026-12-25,d4f06bd,"final layout at 7.5 ns; sign-off power 45.90 mW at 8.5 ns (P1, kernel reads of P8; RTL with a reset on two flags that the commit dropped)",0.282,0.000,0.116,,,2404815,,flow
power-tree-c,2026-12-25,d4f06bd,"final layout with leaves aimed at 160 ps (P10); sign-off power 43.48 mW at 8.5 ns; slack, electrical and clocks of gudgeon_133 passed",0.371,0.000,0.111,,,2404815,,sign-off
power-run-2,2026-12-25,e1d20ba,"final layout at 7.5 ns; sign-off power 44.18 mW at 8.5 ns (row reads of P8, P11)",0.229,0.000,0.116,,,2404815,,flow
power-run-3,2026-12-25,d468637,"final layout at 7.5 ns; sign-off power 41.84 mW at 8.5 ns, 46.67 mW at 7.5 ns (P10, whole-block spare placement)",0.201,0.000,0.114,,,2404815,,flow
power-signoff-working,2026-12-25,beffa56,"working build: make -k -j2 signoff SIGNOFF_ARGS=--record, SIGNOFF PASS gudgeon and gudgeon_133 (29 checks each, power goals evaluated: 41.64 and 46.45 mW); every own check passed; peak memory 18.8 and 18.2 GB",0.296,0.000,0.110,0,0,2404815,67431,sign-off
release-1.5,2026-12-25,8a213f5,"fresh clone: make gds grade-design, make -k -j2 signoff GRADE_SIGNOFF_ARGS=--release (PASS gudgeon 30 checks, PASS gudgeon_133 at the release bars 30 checks; power 41.64 and 46.45 mW); every own check; handoff and read-back DONE (0 of 1,456 arcs apart); peak memory 19.1 and 17.1 GB; DEF equal to the working build's",0.296,0.000,0.110,0,0,2404815,67431,sign-off
drc-full-1.5,2026-12-25,beffa56,"the kit's whole deck on the working build's final GDS (identical in layout to the release run's): 40 tables ended in 8,533 s, peak 12.6 GB; markers only SRAM offgrid pins 2,304, TM1.c, TM2.c",,,,,0,2404815,,kit deck
ci-1.5,2026-12-25,1f77bf2,"fresh clone, empty HOME: .ci/run, ci: 10 passed, 0 failed in 1,532 s on a shared machine (bench 344 s, coverage 520 s, mutants 1,204 s)",,,,,,,,CI
drc-full-1.5-release,2026-12-26,8a213f5,"the kit's whole deck at the release commit on the release run's own final GDS (sha256 88fc789b5c15...): 40 tables ended in 7,686 s, maximal rules 7,673 s with 0 markers, peak 12.3 GB; markers only SRAM offgrid pins 2,304, TM1.c, TM2.c; 0 failures",,,,,0,2404815,,kit deck
ci-1.5-layout-part,2026-12-26,928f727,"fresh clone, empty HOME: .ci/run with make ci-layout beside the sign-off checks, ci: 10 passed, 0 failed in 1,144 s with only the kit deck's last table running (bench 402 s, coverage 530 s, mutants 1,135 s); 1,364 s beside the whole deck",,,,,,,,CI
signoff-1.6-lock,2026-12-26,d53df59,"whole sign-off with --record, stopped: the lock check failed on six locked case files that the model's regeneration had rewritten (gather_edges summary, the review folder's rv_saturate and README); they went back as locked and the new rv_saturate to tests/cases/review16",,,,,,,,sign-off
signoff-1.6-mutants,2026-12-26,bd4bb85,"whole sign-off with --record: SIGNOFF FAIL in both grades on mutants alone, every mutant build stopped at the stream bench's LANES override (PINNOTFOUND); 28 other checks passed",0.255,0.000,0.111,0,0,2404815,67671,sign-off
signoff-1.6-working,2026-12-26,ac9ff86,"whole sign-off with --record: SIGNOFF PASS gudgeon and gudgeon_133 (29 checks each); every own check; power 42.11 and 46.97 mW; mutants 26 of 30 and 17 of 20 (25 of 30 by the design's bench alone, which led to rv_depth); peak memory 18.4 and 18.5 GB",0.255,0.000,0.111,0,0,2404815,67671,sign-off
drc-full-1.6,2026-12-26,ac9ff86,"the kit's whole deck (make drc-full DRC_PARTS=5) on the working build's final GDS (sha256 fef18f14cfbf...), beside the working sign-offs: 40 tables ended in 4,867 s, maximal rules 4,860 s with 0 markers, peak 12.1 GB; markers only SRAM offgrid pins 2,304, TM1.c, TM2.c; 0 failures",,,,,0,2404815,,kit deck
release-1.6,2026-12-26,4c1b603,"fresh clone: make gds grade-design, make -k -j2 signoff GRADE_SIGNOFF_ARGS=--release (PASS gudgeon 30 checks, PASS gudgeon_133 at the release bars 30 checks; power 42.11 and 46.97 mW); every own check; handoff done, read-back FAIL in both grades on 36 of 1,456 arcs (ring_clk inputs at the slow corner, 20.3 to 23.4 ps against 20 ps), supply and typical read-backs PASS; peak memory 17.9 and 17.6 GB; DEF equal to the working build's, GDS identical in layout",0.255,0.000,0.111,0,0,2404815,67671,sign-off
ci-1.6,2026-12-26,96aaa24,"fresh clone, empty HOME: .ci/run, ci: 10 passed, 0 failed in 1,065 s (sign-off checks of the copy 1,059 s: bench 295 s, coverage 478 s, mutants 1,057 s, with the view and stream runs; counters 261 s; layout part with the reset check beside them)",,,,,,,,CI
locked-plane-rule,2026-12-26,76ac7cf,"working checkout, new: make gds grade-design (every stage again, final DEF equal to release 1.6's), make -k -j2 signoff: PASS gudgeon and gudgeon_133 (30 checks each), every own check; lock PASS; check-rtl 23 runs, stream-tests 12, bench-views 6 pass; mutants 26 of 30 and 17 of 20, lines 96.2%, branches 97.0%; peak memory 18.3 and 17.4 GB",0.255,0.000,0.111,0,0,2404815,67671,sign-off
ci-plane-rule,2026-12-26,287e89e,"fresh clone, empty HOME: .ci/run, ci: 10 passed, 0 failed in 989 s",,,,,,,,CI
