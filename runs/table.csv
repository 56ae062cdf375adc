run,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,utilization_pct,record
part-unit-288090a,288090a,cwd_cancel_unit,synthesis,,,,,,311727,,part-288090a.rst
part-synth-288090a,288090a,cwd_part,synthesis,,,,,,1002572,,part-288090a.rst
part-place-288090a,288090a,cwd_part,placement,0.000,0.000,-0.452,0,,1136635,64,part-288090a.rst
chip-synth-667e75e,667e75e,cwd_chip,synthesis,,,,,,283692,,chip-667e75e.rst
chip-place-667e75e,667e75e,cwd_chip,placement,0.000,0.000,-0.451,,,356922,89,chip-667e75e.rst
part-unit-a980b17,a980b17,cwd_cancel_unit,synthesis,,,,,,282172,,part-a980b17.rst
part-synth-a980b17,a980b17,cwd_part,synthesis,,,,,,884570,,part-a980b17.rst
part-place-a980b17,a980b17,cwd_part,placement,0.000,0.000,-0.467,0,,997558,64,part-a980b17.rst
part-stitch-a980b17,a980b17,cwd_part,scan stitch,0.000,0.000,-0.466,0,,997855,64,part-a980b17.rst
part-synth-a980b17-one-unit,a980b17 with CANCEL_UNITS 1,cwd_part,synthesis,,,,,,588850,,part-a980b17-one-unit.rst
part-stitch-a980b17-one-unit,a980b17 with CANCEL_UNITS 1,cwd_part,scan stitch,0.000,0.000,-0.473,0,,672103,64,part-a980b17-one-unit.rst
part-cts-6f2b138,6f2b138,cwd_part,clock tree,0.000,0.000,0.100,,,1019458,65,part-6f2b138.rst
part-groute-6f2b138,6f2b138,cwd_part,global route,0.000,0.000,0.099,0,,1020817,65,part-6f2b138.rst
part-route-6f2b138,6f2b138,cwd_part,detailed route,0.000,0.000,0.055,,0,1020817,65,part-6f2b138.rst
part-final-6f2b138,6f2b138,cwd_part,fill,0.000,0.000,0.055,,0,1020817,65,part-6f2b138.rst
part-eco-6f2b138,6f2b138,cwd_part,eco,0.000,0.000,0.055,,0,1020817,65,part-6f2b138.rst
part-signoff-6f2b138,6f2b138,cwd_part,sign-off,0.000,0.000,0.051,,0,1020817,65,part-6f2b138.rst
part-signoff-065edaf,065edaf,cwd_part,sign-off PASS,0.000,0.000,0.051,,0,1020817,65,part-065edaf-signoff.rst
chip-signoff-2bf4eb3,2bf4eb3,cwd_chip,sign-off FAIL (listed),-0.098,-0.283,0.038,,0,7082995,96,chip-2bf4eb3.rst
chip-groute-cd268e2,cd268e2,cwd_chip,global route,-5.469,-66.285,0.199,0,,6991397,87,chip-637a1c4.rst
chip-groute-637a1c4,637a1c4,cwd_chip,global route,0.113,0.000,0.182,0,,6978700,87,chip-637a1c4.rst
chip-timing-637a1c4,637a1c4,cwd_chip,sign-off timing only,-1.060,-2.306,0.050,0,,7016437,87,chip-637a1c4.rst
chip-eco-4c32b17,4c32b17,cwd_chip,eco,0.000,0.000,0.097,,0,7009762,87,chip-shift-grid.rst
chip-eco-a582cca,4c32b17 with a582cca,cwd_chip,eco,-0.019,-0.019,0.101,,0,7010933,87,chip-shift-grid.rst
chip-timing-bc5d382,bc5d382,cwd_chip,sign-off timing only,-0.353,-0.446,0.027,,,,,chip-42b077b.rst
chip-timing-42b077b-2,working tree of 42b077b (run 2),cwd_chip,sign-off timing only,-0.525,-1.272,0.021,,,,,chip-42b077b.rst
chip-timing-42b077b-3,working tree of 42b077b (run 3),cwd_chip,sign-off timing only,-0.920,-6.541,0.063,,,,,chip-42b077b.rst
chip-timing-42b077b-4,working tree of 42b077b (run 4),cwd_chip,sign-off timing only,-0.231,-0.523,0.066,,,,,chip-42b077b.rst
chip-timing-42b077b-5,working tree of 42b077b (run 5),cwd_chip,sign-off timing only,-0.010,-0.010,0.057,,,,,chip-42b077b.rst
chip-timing-42b077b-6,42b077b with the ECO order of 3379b0e,cwd_chip,sign-off timing only,0.082,0.000,0.050,,,,,chip-42b077b.rst
part-signoff-037e3b6,037e3b6,cwd_part,sign-off PASS,0.000,0.000,0.063,,0,780502,,part-037e3b6-signoff.rst
chip-timing-8189eca,8189eca,cwd_chip,sign-off timing only,0.079,0.000,0.052,,,,,chip-42b077b.rst
release-1.0-part,8189eca,cwd_part,release run PASS,0.000,0.000,0.063,,0,780502,,release-1.0.rst
release-1.0-chip,8189eca,cwd_chip,release run FAIL (equiv and rtl configuration; drc open),0.000,0.000,0.052,,55793,440005,,release-1.0.rst
chip-timing-4210fb8,4210fb8,cwd_chip,sign-off timing only (electrical fail: A_MEN slew),0.091,0.000,0.049,,,,,chip-4dd2ba0-eco.rst
chip-timing-4dd2ba0,4dd2ba0,cwd_chip,sign-off timing only,0.091,0.000,0.049,,,,,chip-4dd2ba0-eco.rst
chip-drc-2fd43d9,2fd43d9,cwd_chip,sign-off drc only (M2Fil.a2 3928; M3Fil.a2 10163),,,,,14091,,,chip-fill-windows.rst
chip-drc-7c6ee5d,4dd2ba0 with the fill of 7c6ee5d,cwd_chip,sign-off drc only (no marker),,,,,0,,,chip-fill-windows.rst
release-1.1-part,202c5ce,cwd_part,release run PASS,0.272,0.000,0.063,,0,780502,,release-1.1.rst
release-1.1-chip,202c5ce,cwd_chip,release run PASS,0.091,0.000,0.049,,0,440072,,release-1.1.rst
part-mutants-63d6b65,63d6b65,cwd_part,sign-off bench coverage mutants on the partition testbench (29 of 30; 19 of 20),,,,,,,,release-1.1.rst
chip-mutants-9620fdf,9620fdf,cwd_chip,sign-off bench coverage mutants with the out_clk check (28 of 30; 16 of 20),,,,,,,,release-1.1.rst
area-1-capture,6c29830,cwd_chip,global route,0.569,0.000,-1.270,830,,,,area-attempts.rst
area-2a-stepped,cfd7c04 (draft),cwd_chip,global route failed,0.167,,,21305,,,,area-attempts.rst
area-2c-stepped,cfd7c04 (draft),cwd_chip,global route failed,-2.830,-117.712,-0.510,55698,,,,area-attempts.rst
area-2d-stepped,cfd7c04 (draft),cwd_chip,global route failed,0.484,0.000,-0.426,3132,,,,area-attempts.rst
area-2e-stepped,cfd7c04 (draft),cwd_chip,detailed route 702 violations,-0.123,,-1.253,1944,702,,,area-attempts.rst
area-2f-stepped,cfd7c04 (draft),cwd_chip,global route failed,0.417,,-0.584,7415,,,,area-attempts.rst
area-2g-stepped,cfd7c04,cwd_chip,detailed route 50 violations,0.172,,-1.262,1569,50,,,area-attempts.rst
area-3-part-frozen,3028c66,cwd_part,ECO,0.032,0.000,0.045,210,,,59.6,part-area-recovery.rst
area-3-part-column,4e5534a,cwd_part,ECO,0.314,0.000,0.032,7,,,62.0,area-attempts.rst
area-3-chip-column,4e5534a,cwd_chip,ECO,0.041,,0.241,1013,0,,,area-attempts.rst
area-3-part-stepped,b7b61e5,cwd_part,ECO,0.150,0.000,0.067,2,,,61.9,area-attempts.rst
area-3-chip-stepped,b7b61e5,cwd_chip,ECO,0.011,,0.172,582,0,,,area-attempts.rst
area-3-chip-stepped-timing,b7b61e5,cwd_chip,sign-off slack clocks electrical constrained crossings PASS,0.243,,0.027,,,,,area-attempts.rst
release-1.2-candidate-part,45c534e,cwd_part,clean-clone make signoff PASS and --release PASS,0.147,0.000,0.075,,0,748350,,release-1.2-45c534e.rst
release-1.2-candidate-chip,45c534e,cwd_chip,clean-clone make signoff FAIL (ir feed points; drc GFil.g M1Fil.h),0.243,0.000,0.027,,2,,,release-1.2-45c534e.rst
release-1.2-candidate-ir,45c534e + f15424f,cwd_chip,sign-off ir only PASS (0.583%),,,,,,,,release-1.2-45c534e.rst
fill-timing-b7b61e5,b7b61e5,cwd_chip,make fill-timing PASS (flat setup +0.002 with fill),0.002,0.000,0.023,,,,,fill-timing-b7b61e5.rst
flat-paths-b7b61e5,b7b61e5,cwd_chip,flat timing PASS,0.112,0.000,0.020,,,,,flat-paths-b7b61e5.rst
density-regions-45c534e,45c534e (rebuilt from ed10b77),cwd_chip,make density-regions (GatPoly 14.79% global; Metal1 window (1600 2400) 24.90%),,,,,,,,chip-density-4ba256d.rst
eco-strip-rows-only,5362d9b,cwd_chip,ECO (scratch build; shift-mode hold cells on the FIFO read path),-0.459,-6.639,0.183,,,,,hold-trace-4ba256d.rst
eco-24f1795,24f1795,cwd_chip,ECO (shift-mode hold cells on the FIFO read path),-1.347,-4.595,0.248,,,,,hold-trace-4ba256d.rst
hold-trace-24f1795,24f1795,cwd_chip,make hold-trace (shift mode only; 1081 delay cells),,,,,,,,hold-trace-4ba256d.rst
eco-4ba256d,4ba256d,cwd_chip,ECO,0.119,0.000,0.184,,0,,91,hold-trace-4ba256d.rst
hold-trace-4ba256d,4ba256d,cwd_chip,make hold-trace (no delay cell on the crossings; 725 delay cells),,,,,,,,hold-trace-4ba256d.rst
density-regions-4ba256d,4ba256d,cwd_chip,make density-regions (GatPoly 17.40%; lowest Metal1 window 28.95%),,,,,,,,chip-density-4ba256d.rst
signoff-pre-4ba256d,4ba256d,cwd_chip,sign-off without drc lvs and the function checks PARTIAL (17 passed),0.487,,0.055,,,,,chip-density-4ba256d.rst
fill-timing-4ba256d,4ba256d,cwd_chip,make fill-timing PASS (flat setup +0.007 with fill),0.007,0.000,0.048,,,,,chip-density-4ba256d.rst
drc-only-4ba256d,4ba256d,cwd_chip,sign-off drc only: density wells and front-end decks no marker; stopped after 94 min for memory (no verdict),,,,,,,,chip-density-4ba256d.rst
release-1.2-part,b7a5ce1,cwd_part,clean-clone make signoff PASS and --release PASS,0.147,0.000,0.075,,0,748353,65.4,release-1.2.rst
release-1.2-chip,b7a5ce1,cwd_chip,clean-clone make signoff PASS and --release PASS,0.487,0.000,0.055,,0,418533,,release-1.2.rst
release-1.2-own,b7a5ce1,cwd_chip,project checks all PASS (flat setup +0.112 hold +0.047; shift drop 11.99 mV; current 38.8%),0.112,0.000,0.047,,,,,release-1.2.rst
eco-ed10b77,ed10b77 (45c534e layout),cwd_chip,ECO rebuilt for the density measure (FIFO read path worst),0.011,0.000,0.172,,0,,91,hold-trace-4ba256d.rst
eco-24f1795-repair-unrestrained,24f1795,cwd_chip,scratch ECO round: setup repair without few-cell restraint FAIL (taken back),-1.343,-4.215,0.263,,0,,91,hold-trace-4ba256d.rst
eco-24f1795-limits,24f1795,cwd_chip,scratch ECO round with every limit repaired FAIL (1764 nets buffered),,,,,7430,,,hold-trace-4ba256d.rst
func-eco-b934f0a-4cells,6961b64,cwd_chip,functional ECO trial (4 cells): frozen and equiv PASS; electrical FAIL fanout 10 on _26988_; nets_rerouted 70 against 24,0.486,0.000,0.055,,,,91,release-1.3.rst
func-eco-5cells,6961b64+,cwd_chip,functional ECO trial (5 cells): netlist unread (cell and net both eco_id_load),,,,,,,91,release-1.3.rst
func-eco-5cells-renamed,6961b64+,cwd_chip,functional ECO trial (5 cells): frozen equiv rtl slack electrical routing PASS; nets_rerouted 78,0.486,0.000,0.055,,0,,91,release-1.3.rst
func-eco-84f00a4-dev,84f00a4,cwd_chip_eco,sign-off of the 6-cell ECO in the working build: 31 PASS; record FAIL (no row before --record); project checks on it PASS,0.487,0.000,0.055,,0,418640,91,release-1.3.rst
release-1.3-part,592548b,cwd_part,clean-clone make signoff PASS and --release PASS (partition of release 1.2),0.147,0.000,0.075,,0,748350,,release-1.3.rst
release-1.3-chip,592548b,cwd_chip_eco,clean-clone make signoff PASS and --release PASS; frozen 6 added 0 removed 0 moved 84 nets,0.487,0.000,0.055,,0,418640,,release-1.3.rst
release-1.3-own,592548b,cwd_chip_eco,project checks all PASS (flat setup +0.112 hold +0.047; shift drop 11.99 mV; current 38.8%; both ECO benches fail on 1.2 and pass on 2),0.112,0.000,0.047,,,,,release-1.3.rst
eco-chip-bench-first-patch,b934f0a RTL with the bench of 4f8724f,cwd_chip,stepped starts at the pins FAIL on both RTLs: beam sum assertion after the S-2 starts (core_ready dip flushes its queue); led to ready_hold,,,,,,,,release-1.3.rst
release-1.4-first,23b82cf,cwd_part,clean-clone make signoff stopped during the partition's sign-off (its power check's instance table sums to 34.70 mW) to take the review's reset fix of seven gates,0.080,0.000,0.055,,,977411,66,release-1.4.rst
release-1.4-second,b0d9d41,cwd_chip,clean-clone make signoff stopped at the chip's ECO stage: gated banks' trees built on top of leaf gates in one pass (u_dec8 sums 3.8 ns late),-6.256,-94.095,-2.904,,,6683350,91,release-1.4.rst
release-1.4-cts-trial,642ab28 script on b0d9d41's placement,cwd_chip,two-pass clock tree: gated clk banks at 4.0 to 4.2 ns with the free registers; no gated register later than 4.35 ns,0.343,0.000,-2.667,,,6650928,90,release-1.4.rst
release-1.4-third,007aa6e,cwd_chip,clean-clone make signoff stopped at the chip's ECO stage: routed setup -0.378 ns (u_dec8.sample_q to high_q; 1107 global-route edges over capacity against 262 in release 1.3); the limits round's setup repair was taken back,-0.378,,-2.703,,0,6666487,91,release-1.4.rst
release-1.4-chip-trials,007aa6e build with local script changes,cwd_chip,routed setup: groute margin 0.8 -0.212; CTS wire-length limit 400 um -0.218; useful skew 0.4 no change; placement density 0.55 -0.165 (u_link.rptr to the gated u_capture.mem_din clocked 1 ns early) and -0.159 after the ECO stage; led to the top's gating being taken out,-0.159,,,,0,,,release-1.4.rst
release-1.4-fourth,c9e45f6,cwd_chip,clean-clone make signoff stopped after the chip's route: routed setup +0.216 ns; router check one TopMetal2 notch at the east VDD pad from the strap fix's 5 um reach,0.216,,-2.241,,1,,,release-1.4.rst
release-1.4-fifth,aaa1e94,cwd_part,clean-clone make signoff: partition rtl check ERROR (three arrays on several gated clocks); power 35.39 mW; all other partition checks pass,0.434,,0.078,,0,,,release-1.4.rst
release-1.4-fifth-chip,aaa1e94,cwd_chip,chip ir check ERROR on release 1.3's feed points (no wire there on the smaller chip); slack electrical clocks crossings routing rtl pass; power 162.1 mW (top own 20.50),,,,,0,,,release-1.4.rst
release-1.4-part,cf7895d,cwd_part,clean-clone make signoff SIGNOFF PASS (29) and --release PASS (30); power 35.67 mW,0.518,0.000,0.055,,0,740331,,release-1.4.rst
release-1.4-chip,cf7895d,cwd_chip,clean-clone make signoff SIGNOFF FAIL: drc one Slt.c.TM2 marker at the east VDD pad strap; 29 checks pass incl. goals; power 162.97 mW,0.371,0.000,0.040,,1,423142,,release-1.4.rst
release-1.4-own,cf7895d,cwd_chip,project checks all PASS but handoff (needs a passing chip run): flat setup +0.166 hold +0.032; shift drop 12.11 mV; current 29.1%; 15 of 15 SRAMs,0.166,0.000,0.032,,,,,release-1.4.rst
crossing-check-ed13cca,ed13cca floorplan netlist,cwd_chip,crossings with the corrected reset entry FAIL in func and bist: u_clkrst.u_sync_clk.stage2 to u_ring.u_sync_core_up.stage2 unlisted,,,,,,,,bist-quiet-ring-reset.rst
crossing-check-9d127b7,9d127b7 floorplan netlist,cwd_chip,crossings func and bist pass; shift fails on the netlist before scan insertion (as on ed13cca),,,,,,,,bist-quiet-ring-reset.rst
release-1.4-part-0b0abdd,0b0abdd,cwd_part,clean-clone make signoff SIGNOFF PASS (29) and --release PASS (30); power 35.42 mW,0.476,0.000,0.066,,0,736922,,release-1.4.rst
release-1.4-chip-0b0abdd,0b0abdd,cwd_chip,clean-clone make signoff SIGNOFF PASS (30) and --release PASS (31); power 161.89 mW,0.220,0.000,0.024,,0,426836,,release-1.4.rst
release-1.4-own-0b0abdd,0b0abdd,cwd_chip,project checks all PASS incl. handoff: flat setup +0.157 hold +0.016; shift drop 12.04 mV; current 25.1%; 15 of 15 SRAMs,0.157,0.000,0.016,,,,,release-1.4.rst
bist-start-quiet-ed13cca,ed13cca RTL with the bench of 9d127b7,cwd_chip,start rule bench FAIL: 12 of 43 quiet trials never march (link stopped or in link_rst_n 1 to 3 frames into a schedule),,,,,,,,bist-quiet-ring-reset.rst
bist-start-quiet-9d127b7,9d127b7,cwd_chip,start rule bench PASS: 43 of 43 quiet trials with 52 start and 160 reset trials,,,,,,,,bist-quiet-ring-reset.rst
chip-final-hold-0b0abdd,0b0abdd,cwd_chip,layout's own fast-corner hold of the finished layout: +0.018 in func shift and bist (sign-off +0.024); link port registers +0.293 or more,,,0.018,,,,,final-hold-0b0abdd.rst
interface-timing-4801c52,4801c52,cwd_chip,interface timing bench PASS: 17 runs (link output reset drops bist) at three link rates; beam at the pins 421 to 461 clk cycles; LINK_DROPS 0xFFFF; quiet-link BIST DONE at S+10513,,,,,,,,interface-timing-4801c52.rst
density-1.4-0b0abdd,0b0abdd,cwd_chip,density by region of the release GDS: lowest window Metal2 (800 2000) over u_part0 at 25.453% against 25% (thin); every other layer 2.3 points or more,,,,,,,,density-1.4.rst
antenna-strict-0b0abdd,0b0abdd,cwd_chip,strict antenna deck on the release GDS: PASS with 0 markers in 31 rules (checked by 7b9f3db),,,,,,,,antenna-strict-0b0abdd.rst
interface-timing-1076034,1076034,cwd_chip,interface timing bench PASS: 20 runs with link_reset (108 trials: LINK_DROPS +0 +1 +2 as the register map gives); the 17 earlier runs give the same figures,,,,,,,,interface-timing-4801c52.rst
