run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,notes
flow_01_first_place,0680c6b+,place,25.7,0.0,-81334.1,n/a,n/a,10650,81888,"flow constraints at SS and FF with ideal clocks; hold is the scan_en multicycle fault; scan swap missed 104 flops; FIFO channel without rows"
flow_02_place,3acdb56+,place,22.8,0.0,-11.4,n/a,n/a,10652,82229,"flow constraints at SS and FF with ideal clocks; hold before repair; 16 chains of 472-473"
flow_03_ci_flow,e320676+,place,-1.0,-1.8,-11.4,n/a,n/a,8995,68488,"LANES 3; make ci-flow passed; flow constraints at SS and FF with ideal clocks; hold before repair; + means uncommitted RTL edits in the tree"
synth_units,e320676+,synth,n/a,n/a,n/a,n/a,n/a,8161,64466,"LANES 3; flat netlist; split per unit from a hierarchical synthesis of 93618 cells"
flow_04_cts,e320676+,cts,0.3,0.0,6.5,n/a,n/a,9522,72742,"LANES 3; flow constraints at SS and FF, propagated clocks, placement parasitics; 3348 hold buffers; skew script 189 ps SS and 139 ps FF (limit 80); lane 0 late behind its loaded gate"
flow_05_cts,e320676+,cts,0.1,0.0,-0.1,n/a,n/a,9668,74725,"LANES 3; as flow_04 with the macro clock buffer beside its gate; 5331 hold buffers; register spread 54 ps SS and 43 ps FF; skew script 184 ps SS and 192 ps FF (limit 80) on late lane macros"
flow_05_grt,e320676+,groute,1.5,0.0,9.9,0,n/a,9691,75039,"LANES 3; global-route parasitics after the stage's repair; 311 more hold buffers (5642); register spread 64 ps SS and 52 ps FF; lane macros 17 to 70 ps late; no detailed route"
flow_06_macro_clock,f65e0ab+,cts,3.9,0.0,9.8,n/a,n/a,9607,73870,"LANES 3; copy of each group's root gate beside its macros and a BUFx12f per macro clock pin; 4460 hold buffers; lane macros 26 to 45 ps early at FF; north buffers legalised up to 42 um from their pins; two earlier versions stopped at slew and DPL-0036"
flow_07_cts,992ce34,cts,-0.1,-0.1,9.0,n/a,n/a,9442,72025,"LANES 3; flow rerun from synthesis (64818 cells) with the north macro row mirrored; 2386 hold buffers; register spread 42 ps SS and 37 ps FF; macros 42 to 52 ps early at FF"
flow_07_grt,992ce34,groute,2.3,0.0,10.0,0,n/a,9455,72203,"LANES 3; global-route parasitics after the stage's repair; 2561 hold buffers; skew script 46 ps SS and 41 ps FF over registers (placement estimate, M5 clock wires)"
flow_07_route,992ce34,route,n/a,n/a,n/a,0,n/a,n/a,n/a,"LANES 3; detailed routing stopped in its first pass with DRT-0255 on 13 nets of the mirrored north macros, whose pins were half an M4 pitch off track"
flow_08_cts,8cfa446,cts,0.2,0.0,9.7,n/a,n/a,9444,72119,"LANES 3; north macros mirrored with pins on M4 tracks; 2472 hold buffers; register spread 35 ps SS and 34 ps FF; macros 44 to 52 ps early at FF"
flow_08_grt,8cfa446,groute,0.9,0.0,9.9,0,n/a,9464,72393,"LANES 3; global-route parasitics after the stage's repair; 2743 hold buffers; skew script 39 ps SS and 38 ps FF over registers (placement estimate, M5 clock wires)"
flow_08_route,8cfa446,final,-25.3,-99.5,-0.9,0,3,9464,67775,"LANES 3; signoff slack with extracted parasitics (setup SS func, hold FF); 3 M4 spacing markers at abutting FIFO macros; 44 slew misses on one FIFO select net; IR 7.7% VDD and 5.0% VSS; skew 43.6 ps SS and 40.5 ps FF; cells without fill and taps"
flow_09_place,c1b8797,place,17.7,0.0,-11.4,n/a,n/a,9040,69410,"rebuilt grid (every via between neighbouring layers, macro straps); IR estimate 1.00% VDD and 1.01% VSS; grid-drc clean over the whole die; fanout limit 24; hold before repair"
flow_09_cts,c1b8797,cts,25.5,0.0,18.5,n/a,n/a,9747,76270,"setup margin 25 ps, hold margin 20 ps; 5996 hold buffers; register spread 38 ps SS and 37 ps FF; macros 43 to 57 ps early at FF"
flow_09_grt,c1b8797,groute,26.1,0.0,20.0,0,n/a,9775,76628,"6338 hold buffers; M7 at 1.4% of capacity with the supply straps; congestion map runs/flow_09_congestion.png"
flow_09_route,c1b8797,final,41.5,0.0,9.9,0,0,9640,72007,"SIGNOFF PASS; signoff slack with extracted parasitics (setup SS func, hold FF func); shift hold 11.2 ps; IR 1.76% VDD and 1.75% VSS at 85.7 mW; skew 59.5 ps SS and 54.2 ps FF; detailed route 1 h 36 min, 0 markers"
flow_10_eco_timing,3716c93,eco,41.5,0.0,9.9,0,0,9640,72007,"timing ECO on run 09: nothing to repair on extracted wires, the base stands unchanged"
flow_10_eco_b,3716c93,eco,21.6,0.0,7.4,n/a,94,9641,72018,"ECO B: 30 added, 19 removed, 0 moved; held route 23 min, 0 router markers; SIGNOFF FAIL on routing and drc (94 corner-spacing violations against held wires)"
flow_10_eco_a,3716c93,eco,21.5,0.0,7.4,n/a,126,9659,72178,"ECO A on ECO B: 186 added, 26 removed, 0 moved; held route 11 min, 0 router markers; SIGNOFF FAIL on routing and drc (126 corner-spacing violations against held wires); sign-off slack"
flow_11_base,1ac82e5,final,41.5,0.0,9.9,0,0,9640,72007,"clean checkout into an empty build folder: make eco-timing (69 min) then the base's sign-off targets; SIGNOFF PASS and every project script passing, figures identical to run 09; detailed route 41 min, 28.0 GB"
flow_11_eco_b,6e29a39,eco,n/a,n/a,n/a,n/a,n/a,n/a,n/a,"ECO B with the check rounds: 102 checker markers at routed nets after the held route (119 of 130 two-net markers in the box corner spacing); killed for memory in check round 1 (scratch route peak 46.0 GB)"
flow_11_eco_b3,a53626e,eco,n/a,n/a,n/a,n/a,54,n/a,n/a,"ECO B with the checker in its own session: checker markers at routed nets 102 -> 77 -> 54 over three check rounds; stopped at FLW-0986 after 1858 s of routing; not signed off"
flow_12_base,d39bd89,final,41.5,0.0,9.9,n/a,0,n/a,72007,"base rebuilt into an empty build folder on a new machine: make eco-timing 54 min (detailed route 29 min, 27.2 GB), 0 router markers, the timing ECO found nothing to repair"
flow_12_eco_b,65f0fce,eco,23.7,0.0,7.9,n/a,0,9641,72018,"ECO B with the detailed router on its own database: DRT-1231 stopped the first attempt, the second routed 235 nets clean in 1289 s (27.6 GB); 30 added, 19 removed, 0 moved; 25 clock nets' wires moved; sign-off run without --record: SIGNOFF PASS pi0_rejector-eco_b"
flow_13_base,65f0fce,final,41.5,0.0,9.9,n/a,0,9640,72007,"make signoff in a clean checkout, first call: base to GDS in about 58 min, SIGNOFF PASS pi0_rejector with the same recorded figures as run 09 and every project script passing; release run SIGNOFF PASS (29 passed); ECO B's route killed for memory with a release run beside it"
flow_13_eco_b,755a7ca,eco,23.7,0.0,7.9,n/a,0,9641,72018,"make signoff third call in the clean checkout: ECO B as in run 12 (second route attempt 0 markers in 1193 s); SIGNOFF PASS pi0_rejector-eco_b recorded; ECO A stopped unbuilt at the session's end"
flow_14_base,0ffcfe2,final,41.5,0.0,9.9,n/a,0,9640,72007,"release 1.0, one make signoff in a clean checkout (192.6 min, status 0): base to GDS 63 min, SIGNOFF PASS pi0_rejector (28 passed) with every project script passing, figures equal to run 09"
flow_14_eco_b,0ffcfe2,eco,23.7,0.0,7.9,n/a,0,9641,72018,"release 1.0: ECO B as in runs 12 and 13 (DRT-1231 on the first route attempt, second attempt 235 nets in 1289 s, 0 markers); SIGNOFF PASS pi0_rejector-eco_b (28 passed), project scripts pass"
flow_14_eco_a,0ffcfe2,eco,23.7,0.0,7.9,n/a,0,9659,72178,"release 1.0: ECO A on ECO B with the detailed router's route, first attempt 566 nets in 1323 s, 0 markers; 186 added, 26 removed, 0 moved; SIGNOFF PASS pi0_rejector-eco_a (28 passed), project scripts pass; views written"
flow_15_base,4840fc4,final,41.5,0.0,9.9,n/a,0,9640,72007,"release 1.1 attempt: base rebuilt byte for byte as release 1.0 (SPEF date and GDS time stamps aside); SIGNOFF PASS pi0_rejector (28 passed, lock passed)"
flow_15_eco_b,a24e4b2,eco,22.9,0.0,8.4,n/a,0,9641,72018,"clock wires held: one route attempt, 203 nets in 1301 s, check round 8 nets; every clock net unchanged but the new flop's branch; SIGNOFF FAIL pi0_rejector-eco_b (routing, drc: 3 corner-spacing violations at clock wires outside the checked box)"
flow_15_eco_a,a24e4b2,eco,n/a,n/a,n/a,n/a,1,n/a,n/a,"route of 542 nets left 1 router marker (short on M2 with the held clknet_leaf_3_clk_min); not built further"
flow_16_base,3352870,final,41.5,0.0,9.9,n/a,0,9640,72007,"release 1.1 run: base the same bytes as 98d4c8c's in the same session; SIGNOFF PASS pi0_rejector (28 passed, lock passed)"
flow_16_eco_b,3352870,eco,23.3,0.0,8.1,n/a,0,9641,72018,"placed cells clear of clock wires; one route attempt (207 nets), one check round (9 nets); every clock net unchanged but the new flop's branch; SIGNOFF PASS pi0_rejector-eco_b (29 passed, lock passed)"
flow_16_eco_a,3352870,eco,23.9,0.0,8.1,n/a,0,9659,72178,"placed cells clear of clock wires (16 of 186 new cells under clock shapes before); one route attempt (541 nets, 0 markers), one check round (4 nets); no clock net changed; SIGNOFF PASS pi0_rejector-eco_a (29 passed, lock passed); make signoff status 0 in 212.3 min"
flow_17_base,3352870,final,41.5,0.0,9.9,n/a,0,9640,72007,"release 1.1 without the locked limits: base the same bytes as run 16's; SIGNOFF PASS pi0_rejector (27 passed, lock not applicable)"
flow_17_eco_b,3352870,eco,23.3,0.0,8.1,n/a,0,9641,72018,"one route attempt (207 nets), one check round (9 nets); the same bytes as run 16's; SIGNOFF PASS pi0_rejector-eco_b (28 passed, lock not applicable)"
flow_17_eco_a,3352870,eco,23.9,0.0,8.1,n/a,0,9659,72178,"one route attempt (541 nets), one check round (4 nets); netlist, wires and GDS as run 16's, 34 fillers in another order in the odb and SPEF; SIGNOFF PASS pi0_rejector-eco_a (28 passed, lock not applicable); make signoff status 0 in 236.3 min"
flow_18_4lane_place,4ed4f13,place,27.6,0.0,-8.4,n/a,n/a,10998,85606,"four-lane derivative, 219.24 um core; flow constraints at SS and FF with ideal clocks; hold before repair; no path class needed a fix"
flow_18_4lane_fenced,2c94885,cts,24.5,0.0,19.5,n/a,n/a,n/a,n/a,"trial with LANE_REGIONS=1 in a clone: placed WNS -0.8 ps, lanes whole; core clock skew 83.8 ps at SS against 80, stopped at the clock tree"
flow_18_4lane_grt,4ed4f13,groute,25.4,0.0,19.5,0,n/a,n/a,n/a,"four-lane derivative; 7,520 hold buffers at the tree and global route; skew 52.5 ps at SS after the tree"
flow_18_4lane,4ed4f13,final,35.0,0.0,8.2,n/a,0,11697,88026,"four-lane derivative first full pass: route 54 min, 0 markers; SIGNOFF PASS pi0_rejector_4lane (28 passed, lock passed); IR 1.73% and 1.68%; make targets-4lane status 0; grid-drc 14 V7.AUX.1 markers"
flow_19_4lane_hold,f5ef281,groute,25.0,0.0,14.1,0,n/a,11516,89111,"from run 19's placement: chains stitched again by clock leaf, scan hops inside a gate repaired to 14 ps; 2,373 hold buffers against 7,379; 16 chains shift"
flow_19_4lane_fenced,f5ef281,groute,26.2,0.0,18.3,0,n/a,n/a,n/a,"LANE_REGIONS=1 with fences sized from each lane's cells: lanes whole, register file split; skew 59.0 ps at SS after the tree; wire +2.8%"
flow_19_4lane,3c39be3,final,38.0,0.0,12.0,n/a,0,11689,87877,"derivative at its frozen outline: grid trimmed, rail-end stripes; route 47.6 min, 0 markers; timing ECO found nothing; SIGNOFF PASS (28 passed, die area 49018 um2), --release 29 passed; targets-4lane status 0; grid-drc 0 markers on placed and final; views written"
flow_20_4lane_clone,f5ef281,final,34.0,0.0,11.0,n/a,0,11336,82945,"make signoff-4lane in a clean clone: stopped at the routed unit picture (23 unloaded stitch buffers); remaining steps by hand: SIGNOFF PASS 28, --release 29, targets-4lane status 0, grid-drc clean; 2,373 hold buffers"
flow_21_4lane_clone,fd20458,final,39.0,0.0,10.5,n/a,0,11280,82429,"make signoff-4lane in a clean clone beside the locked limits: status 0 in 171.4 min; timing ECO added 4 hold buffers; SIGNOFF PASS 28, --release 29; targets-4lane and grid rules pass; 2,285 hold buffers"
flow_22_4lane_release,dd19a0b,final,39.0,0.0,10.5,n/a,0,11280,82429,"make signoff-4lane in a second clean clone beside the locked limits, route lock shared with two builds: status 0 in 202 min; every database, netlist, SDC, SPEF but its date, GDS but its time stamps and all nine views equal run 21's; SIGNOFF PASS 28, --release 29; release 1.2"
flow_22_base_rebuild,dd19a0b,final,41.5,0.0,9.9,n/a,0,9640,72007,"three-lane base rebuilt in a clean clone through the timing ECO: equal to release 1.1 (run 16) after detailed route, 5_1_grt.odb aside; SIGNOFF PASS 28; make signoff-base status 0"
flow_23_base,124c4a8,final,39.0,0.0,7.8,n/a,0,9667,72741,"release 1.3 base, register port mended (DR-30, DR-31); clean clone, steps of make signoff one by one; 6059 hold buffers; DRT 40.4 min 28.1 GB 0 markers; timing ECO added nothing; SIGNOFF PASS 27 (lock n/a, no limits beside the clone) with the testbench of 320ee01; every project script passed"
flow_24_4lane_cts,ddab78c,cts,26.9,0.0,14.1,n/a,n/a,11413,88155,"derivative on 124c4a8 netlist: stock tree failed skew (86.2 ps SS) and FF macro lead (20 to 29 ps); with -no_obstruction_aware and ICGx8DC copies 38.2 ps SS, leads 51.3 to 64.5 ps FF; 1996 hold buffers"
flow_23_eco_b,124c4a8,eco,n/a,n/a,n/a,n/a,1,n/a,n/a,"ECO B on run 23 base: routed at attempt 2 (DRT-1231 guard); clock check rounds 0-3 left 17, 1, 5, 1 new markers at clock nets; stage stopped, ECO A not built"
flow_24_4lane,643d7eb,final,39.0,0.0,5.2,n/a,0,11253,82183,"release 1.3 derivative: netlist of 124c4a8, tree settings of ddab78c, timing ECO guard of 7dc47b5 routed at attempt 3 (1 hold buffer); DRT 43.7 min 33.1 GB 0 markers; SIGNOFF PASS 28, --release 29; skew 47.1/40.0 ps; targets pass (scan_shift and power_up run again after 643d7eb)"
flow_25_base,6381e04,final,39.0,0.0,7.8,n/a,0,9667,72741,"release 1.3 base: run 23's database (timing ECO run again, same bytes) signed off again in make signoff as one call beside the locked limits; SIGNOFF PASS 28"
flow_25_eco_b,6381e04,eco,19.3,0.0,7.9,n/a,0,9668,72751,"ECO B with check-round keep-outs: routed at attempt 2 (DRT-1231 guard); round 0 17 new markers at clock nets, round 1 with 17 keep-outs 0; SIGNOFF PASS 29"
flow_25_eco_a,6381e04,eco,19.3,0.0,7.8,n/a,0,9686,72922,"ECO A on run 25's ECO B: routed at attempt 1, 197 cells added, 26 removed; round 0 0 new markers at clock nets; SIGNOFF PASS 29; views written"
