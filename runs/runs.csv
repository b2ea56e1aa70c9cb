run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,util_pct,note
r00_size,2026-12-23,f6ca735,synth,,,,,,11769,96637,,M = 32 first synthesis; M = 24 chosen
r01_flowdev,2026-12-23,019dfed,place,,,,,,,7353,26.9,throwaway netlist; pins macros grid chains and check_floorplan exercised on a forced 102.6 x 205.2 um core
r02_trial,2026-12-23,019dfed+rtl snapshot,place,-11.0,-30.6,15.3,,,11976.9,91012,52.4,RTL snapshot before freeze; SLVT in synthesis; 29.3% SLVT
r03_no_slvt,2026-12-23,019dfed+rtl,place,-208.5,-23407.0,11.4,,,10870.3,83452,52.7,SLVT barred in synthesis; repair at placement cannot recover; rejected
r04_place,2026-12-23,019dfed+rtl,place,0.2,0.0,15.8,,,10684.7,81356,52.8,full RTL; SLVT in synthesis; 28.0% SLVT; early sign-off PARTIAL with no failure
r05_cts,2026-12-23,adf37d0+cts,cts,2.4,0.0,9.7,,,11105.6,85322,52.8,SLVT BUFx12 tree; clk insertion 369.9 ps over the 350 limit; skew 56.8 ps; 28.03% SLVT before the limit fix (27.99% after)
r06_grt,2026-12-23,adf37d0+cts,grt,0.35,0.0,10.0,0,,11110.7,85378,52.8,M2 to M7 with no overflow; 22.0% usage; clk insertion 378.4 ps over the 350 limit; skew 59.8 ps; 28.00% SLVT
v01_views_trial,2026-12-23,3672d04,views,,,,,,,,,global-route estimates; Liberty early clock-to-output up to 55.5 ps over; pins 36 of 36
v02_views_routed,2026-12-23,3672d04,views,,,,,,,,,detailed route extracted; Liberty early clock-to-output up to 46.3 ps over; pins 36 of 36
r07_clock_tree,2026-12-23,2c1aca0,grt,0.52,0.0,9.89,0,,,84251,52.8,clock on M6 and M7 with 40-register clusters; root buffer at the clk pin; clk insertion 347.1 ps and skew 61.5 ps at global route; 27.46% SLVT
r08_trial_route,2026-12-23,2c1aca0,final,-8.62,-67.1,2.94,0,0,10943,84251,,first detailed route and GDS; signoff FAIL on slack (setup -8.6 ps) and clocks (16 clock pins over 60 ps at TT); clk insertion 304.4 ps and skew 55.3 ps extracted; power and ir not measured (netlist older than the RTL)
r09_frozen_rtl,2026-12-24,0fb6f75,final,-15.90,-15.90,8.88,0,0,11480,89371,53.1,frozen RTL to GDS; signoff FAIL 25 passed (slack setup -15.9 ps one endpoint; clocks TT slew 61.4 ps; electrical 29 slew pins); clk insertion 296.7 ps skew 56.7 ps; IR 0.68%; 25.85% SLVT
r10_eco_vt,2026-12-24,0fb6f75+eco,eco,6.56,0.0,8.88,,,,89371,,threshold swap of 11 cells on the routed r09 database; extracted setup and hold met; not yet filled or signed off
v03_views_early,2026-12-24,c14f7ea,views,,,,,,,,,r09 final database and SPEF; late and early Liberty per corner; 0/0/0 arcs over 10 ps (was 153/26/4); worst 0.20 ps
r11_closure,2026-12-24,26216e0,final,6.27,0.0,10.02,0,0,11505,89686,53.2,tie cells one a load; clock leaves widened at 40 ps and split at 45 ps; 20% slew margin at global route; ECO swaps 19 cells to SLVT on route.odb; SIGNOFF PASS 28 passed; clk insertion 303.6 ps skew 67.0 ps; IR 0.70%; 25.76% SLVT
r12_clean_rebuild,2026-12-24,54db4e5,signoff,6.27,0.0,10.02,0,0,11505,89686,53.2,make signoff NUM_CORES=8 from a fresh clone with an empty build; 172 min 30 s; layout equal to r11 (final netlist identical); SIGNOFF PASS 29 passed; all 9 own checks pass
t01_trace_refusals,2026-12-24,434c4c3,function,,,,,,,,,ahb_errors times STATUS and the reads refused in TRACE from CMD.START; TRACE refusals pass; mutants 28/30 and 19/20 as before (survivors 8 13 96); lock FAIL from the outline goals not yet in the committed limits file
a01_array,2026-12-24,4fbb73b,array,769.07,0.0,109.95,,,,,,four abutted copies of the r11 layout timed flat (make check_array); setup +769.07 ps at SS and hold +109.95 ps at FF between copies; models within 4.32 ps without derates and up to 24.79 ps optimistic with them; 12 cycles smp_in to smp_out; test_check_array fails on bit 17 as required
v04_views_slews,2026-12-24,54a89ec,views,,,,,,,,,r11 final database; setup hold clock-to-output and insertion delay as tables over clock-pin slew 5 to 90 ps and data slew 5 to 320 ps; checked at 9 slew points a corner; 0/0/0 of 7650 arcs over 10 ps (scalar models 3338/1358/1080); worst 0.31 ps
r13_outline,2026-12-24,925a716,signoff,16.90,0.0,8.02,0,0,11490,89474,53.3,2:1 die 125.28 x 250.56 um (margins 1.08 W/E and 2.16 N/S); port buffers at their pins (worst 3.69 um); ECO swaps 22 cells; SIGNOFF FAIL 25 passed: clock-pin slew 62.8 ps TT on one u_mac leaf; slew 324.4 ps FF on one u_regs net; 23.48 fF FF on one u_list AOI21x1; all own checks pass; clk 291.6 ps / 56.8 ps; IR 0.65%; idle 10.97%
r14_eco_trial,2026-12-24,f4d807d,eco,,,,,,,,,ECO_RESIZE trial on a copy of the r13 routed database; resizes clkbuf_leaf_0_mac_clk to BUFx24 and u_regs/place9528 to BUFx12; capacitance miss not seen; detailed route stopped on DRT-1231 at u_list/entries[777]/SE; in-session retry restarted the whole route and was stopped; no routed database
v05_views_ocv,2026-12-24,567d866,views,,,,,,,,,r13 final database; setup and hold arcs timed with the sign-off derates (data late and capture clock early for setup and the other way for hold); clock-to-output and insertion delay unchanged; check_liberty against the derated macro 0/0/0 of 7650 arcs over 10 ps (r13 models 1752/1656/1587); worst 0.24 ps
a02_array,2026-12-24,0d940a3,array,749.45,0.0,89.98,,,,,,four abutted copies of the r13 layout with the v05 models (record v05_views_ocv); netlists at SS TT and FF; models within 0.60 ps with derates (r13 models 21.69 ps) and 11.25 to 21.77 ps pessimistic without; test_check_array fails on bit 17 as required
r15_eco_resize,2026-12-24,df8e36c,signoff,16.90,0.0,7.70,0,0,11490,89475,53.3,r13 routed database through make eco final with resizes; clock leaf to BUFx24 and two buffers to BUFx12; u_list AOI21x1 net split; DRT-1231 at u_list/entries[777]/SE in attempt 1 and clean in attempt 2; SIGNOFF FAIL 27 passed: u_regs net slew 342.3 ps FF and 322.5 ps TT after the widened driver was rerouted
r16_eco_split,2026-12-24,1dfaf43,signoff,16.90,0.0,7.83,0,0,11491,89477,53.3,r13 routed database through make eco final; clock leaf to BUFx24; u_regs u_list and one scan-enable net split behind BUFx4f; DRT-1231 once then clean; SIGNOFF PASS 28 passed with --record and 29 passed with --release; pending empty; clock-pin slew 58.38 ps TT; clk 292.4 ps / 56.2 ps; IR 0.65%; idle 10.97%
r17_clean_clone,2026-12-25,b512b0e,signoff,16.90,0.0,7.83,0,0,11491,89477,53.3,make signoff NUM_CORES=8 from a fresh clone with an empty build; 4 h 12 min; layout equal to r16 (final netlist identical; no GDS difference on any layer); ECO DRT-1231 once then clean; SIGNOFF PASS 29 passed; all 11 own checks pass; stream leaves the sample bus open in drawn metal at every seam
r18_release,2026-12-25,094466b,signoff,16.90,0.0,7.83,0,0,11491,89477,53.3,r17 build from its ECO database through make final (port shapes drawn on their metal) and views and make signoff NUM_CORES=6; SIGNOFF PASS 29 passed; --release SIGNOFF PASS 29 passed; all 11 own checks pass; check_row_drc 36 of 36 bits joined at each seam and no marker added; then make signoff SIGNOFF_FLAGS=--release of 93f388a on the same build: SIGNOFF PASS 29 passed and 12 own checks pass
r19_release,2026-12-25,9d45092,signoff,16.90,0.0,7.83,0,0,11491,89477,53.3,make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release from a fresh clone of the release commit with an empty build; 3 h 21 min; exit 0; SIGNOFF PASS 29 passed with the release bars (release true; nothing not run); all 12 own checks pass (check_row_drc 36/36/36 bits; 0 markers added); layout equal to r18 (final netlist identical; no GDS difference on any layer; views identical); ECO DRT-1231 once then clean
d01_drt1231,2026-12-25,5e2ebe7,eco,16.90,0.0,8.02,0,0,11491,89477,53.3,r19 databases; ECO route at 3 threads with the worker-edge search: net12114 rerouted from its guides ahead of the first attempt; 0 violations in one attempt (51 min 36 s); r19 needed two
p02_port_wires,2026-12-25,d4da294,final,16.90,0.0,8.02,0,0,11491,89477,53.3,r19 eco database through make final with flow/usfd/port_wires.tcl; M4 72 and M5 142 port wires to the die edge in the database; GDS equal to r19's with the drawn port shapes; routing check 0 violations; check_row_drc 36/36/36 and check_pins 36/36 pass
r20_release,2026-12-25,9d9fca6,signoff,12.63,0.0,7.77,0,0,11528,89653,53.48,release 1.1: make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release from a fresh clone with an empty build; 3 h 5 min; exit 0; 30 spare clusters (480 cells 59.5 um2); SIGNOFF PASS 28 passed with the release bars (lock not applicable in the clone's folder; --only lock PASS on the same clone); all 12 own checks pass; ECO 20 SLVT swaps and no ECO route
e01_drill,2026-12-25,809b2f4,eco_metal,2.90,0.0,8.25,0,0,11528,89653,53.48,metal-only ECO drill on the r20 database: STATUS.RES_TAKEN with 9 spares (6 gates 2 BUFx4f 1 SDFHx1) and one moved pin; 24 nets rerouted in one attempt (worker-edge search found u_regs/_01052_); cells added removed resized moved 0; SIGNOFF PASS 29 passed with frozen and equiv (--record); scan_shift 8326 flops spare on chain 3; check_clock 292.0/55.0 ps; check_pins 36/36; check_row_drc 36/36/36; four earlier runs found four faults of the stage
b01_power_breakdown,2026-12-25,f4163f0,final,12.63,0.0,7.77,0,0,11528,89653,53.48,r20 databases measured: standard cells 16.250 mW load and 1.781 mW IDLE equal to check_power with per-instance sums within 0.1% of every report group; flip-flop clock pins 5.279 mW at load (4.935 mW in held cycles); SLVT leakage 0.393 mW of 0.437 mW in IDLE; ungated clk branch 0.529 mW buffers and 0.472 mW clock pins in IDLE; func setup 12.63 ps SS and hold 7.77 ps FF reproduced; 2 endpoints and 54 logic cells under 20 ps at SS
l01_vt_recover,2026-12-25,bc6cf8d,recover,12.80,0.0,8.02,,,11528,89653,53.48,threshold recovery on the r20 eco database at 4 threads: 38359 swaps (L to R 16292 SL to R 17590 SL to L 4477) every one at 20 ps setup or more; SLVT 1.36%; TT leakage 423.0 to 55.6 uW; two runs 6 min 56 s and 6 min 40 s with the same swap list; 3.2 GB; swaps on r20 final.odb: check_power 15.073 and 1.369 mW (r20 16.250 and 1.781); signoff --only timing 8 passed setup 12.80 hold 9.34 ps; test_recover and test_recover_eco pass
d02_downsize,2026-12-25,619aac7,grt,-1.92,,12.59,,,,89653,,downsizing at global route on the r20 grt database with a 60 ps margin: 9091 cells kept with reroute before each guard pass; setup +15.30 to -1.92 ps; an earlier version (9267 cells) saved 0.064 mW at full load and 0.007 mW in IDLE (check_power on the grt estimate 16.543 to 16.479 mW); not kept (2b3ab07)
r21_power,2026-12-26,92ad68d,final,20.02,0.0,10.48,0,0,11587,89309,53.53,first layout with eleven fine clock gates and threshold recovery (stage scripts of b36d1f3; not a release run): check_power 11.324 and 1.146 mW (r20 16.250 and 1.781); SLVT 1.38%; TT leakage 428.80 to 63.13 uW; check_clock 311.6/66.6 ps; sign-off --only timing,layout 13 passed and clocks failed (clock-pin slew 116.26 ps at TT on 16 pins); timing ECO 103 SLVT swaps and three ECO routes (two DRT-1231 stops)
e02_drill_prep,2026-12-26,05b02dc,eco_metal_choice,,,,,,,,,drill for release 1.2 prepared on a copy of the r21 database without route: STATUS.RES_PHASE in bit 29 on a spare SDFHx1 behind u_ctrl/u_gate_result and both flags ORed into the hold input of the bridge enable mux; 19 spares chosen in 25 min 30 s; rsp_rdata[30] and [29] keep +43.68 and +37.15 ps on estimates (first version -21.86 and -61.78 ps); unrouted change: cells added removed resized moved 0; sign-off design bench equiv structure gatesim PASS (8327 registers); scan_shift 8327 flops chains 1 and 2 with the spares; test_eco_drill_bench PASS
r22_candidate,2026-12-26,2039853,final,6.42,0.0,3.79,0,0,11607,89387,53.53,clean clone with the release bars: sign-off 28 passed and record failed (power 24.351 mW against release 1.0's 26.306; excepted endpoints 504 against 502); record renewed in a run of its own (6dfc4a1); check_power 11.650 and 1.172 mW (r20 16.250 and 1.781); SLVT 1.51%; TT leakage 434.45 to 69.48 uW; clock-pin slew 46.79 ps at TT; check_clock 301.3/56.6 ps; tree stage 16 splits or widenings and 2 far registers; global route 50 leaves split and 308 hold buffers; timing ECO 49 SLVT swaps and no ECO route; all own checks pass
e03_drill,2026-12-26,2039853,eco_metal_timing,-44.18,-50.85,8.50,,,,89387,,metal-only drill (RES_TAKEN bit 30 and RES_PHASE bit 29) on the r22 final database: spare flip-flops on clknet_far_u_ctrl_res_valid and on a leaf of u_ctrl/u_gate_result; 43 nets routed in one attempt (20 min 26 s at 8 threads; peak 31.6 GB); cells added removed resized moved 0; stage timing stopped it at -44.18 ps setup on u_bridge/reg_addr[9] to rsp_rdata[7] through the tapped decode u_regs/_15632_ (spare_5_2_nor1 chosen by its own pin slack); two earlier routes ended by the kernel for memory beside the r22 sign-off and the test_eco_metal_case route; sign-off not run
r23_release,2026-12-26,bd05563,signoff,6.42,0.0,3.79,0,0,11607,89387,53.53,release 1.2 run from a fresh clone with an empty build: make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release in 3 h 23 min 48 s exit 0; SIGNOFF PASS 29 passed with lock and record 23 of 23; all 12 own checks pass; layout equal to r22 (stage databases to global route and final netlist identical; 109 of 110 sign-off figures equal); check_power 11.650 and 1.172 mW (r20 16.250 and 1.781); SLVT 1.51%
e04_drill,2026-12-26,0ac96cb,eco_metal,6.51,0.0,3.88,,0,11607,89387,53.53,metal-only drill (RES_TAKEN bit 30 and RES_PHASE bit 29) on the release 1.2 database (r22 final = r23): choice counts tapped-driver slack and both STATUS decodes tapped behind their repair buffers; first attempt stopped at -1.93 ps on the word decode; second routed 43 nets in one attempt (26 min 42 s) and met timing (+31.09 ps through the rerouted nets); scan shift 8 chains with the spares on chains 1 and 2; signoff usfd_eco_drill SIGNOFF PASS 29 passed with frozen and equiv
e05_metal_case,2026-12-26,0ac96cb,eco_metal,6.37,0.0,8.50,,,11607,89387,53.53,make test_eco_metal_case on the release 1.2 database (r22 final = r23): 11 nets rerouted (26 min 10 s) with no cell added removed resized or moved; setup +63.55 ps and hold +29.80 ps through them; PASS to the views in 1 h 5 min
s01_area_trials,2026-12-26,1de6113,place,29.44,,13.45,,,10172,76976,52.63,area breakdown of r23 (logic 7614.9 um2 flip-flops 3034.5 repair 712.7 unused 0.0 tied 21.9) and trial syntheses: boundary pass -1.7% flat -9.6% flat with the area map off the speed cones -13.2% (read path -75.83 ps at placement) read group mapped apart -11.8% (G2 worst +32.72 ps at placement against r23's +39.02); G2 kept; recovery guard holds on r23's final extraction (0 of 39358 swapped cells under 20 ps)
s02_area_kinds,2026-12-26,99c8a3d,synth,,,,,,10926,89417,,release 1.2 synthesis by unit and kind: multiplexers 1409 um2 arithmetic 2477 other logic 2541 flip-flop gates 2330 flip-flops 2428 (kinds mapped apart; 11189.6 um2 against 10926.5 joint)
e06_drill_function,2026-12-26,39e472b,eco_metal_check,,,,,,11607,89387,,drill change found by function (RTL register and port names only; 20 function checks) applied without a route to the release 1.2 final database: 19 of 19 spares and 61 of 61 connections as e04; PASS on its placed database; test_eco_metal_check rejects a select of the wrong word and an altered decode; no route or sign-off
e07_drill_release13,2026-12-26,8028450,eco_metal_check,64.67,,29.86,,,10172,76976,,drill change on the release 1.3 candidate's placed database: no net carries the hold term so both flags are ORed into the read-data register's D; 18 function checks; 42 nets touched; no cell changed; +64.67 ps setup through the change on placement estimates (from 179.15); release 1.2 regression takes the hold form with e04's 19 spares and 61 connections; no route
c13_candidate,2026-12-26,3b0a092,signoff,19.34,0.0,9.70,0,0,10783,83321,52.66,first release 1.3 layout (flat synthesis with the area map off the speed cones; core 118.80 x 237.60 um die 120.96 x 241.92 um): the timing ECO misread the extraction of the flat netlist without module instances and the recovery refused it; route.odb given the module instances of 2949efd and the flow resumed from the ECO; sign-off 28 passed and record failed on the moved area figures only; check_power 11.446 and 1.209 mW (IDLE over the 1.195 mW band); read bit 30 22.01 ps against 28; SLVT 2.95%
t14_recover_guard,2026-12-26,b71db76,recover,19.35,,7.67,,,,83321,,recovery on c13 ECO database with 40 ps read-path guard and retried undone swaps: SLVT 2339 (c13 2459); TT leakage 86.61 uW (88.24); read path worst 40.93 ps (c13 final 20.81); 665 s
t15_clock_leaves,2026-12-26,d2fa3f8,final,11.97,,8.87,,,,83321,,c13 final database with its 328 clock leaves swapped SLVT to LVT (no repair): IDLE 1.154 mW (c13 1.209) full load 11.234 mW; clk insertion 309.8 ps skew 57.5 ps; clock-pin slew TT 46.11 ps; whole tree in LVT 1.078 mW but insertion 343.3 ps and setup -18.46 ps
r24_release,2026-12-27,7ea4218,signoff,9.80,0.0,8.24,0,0,10787,83415,52.66,release 1.3 from a clean clone with the release bars: SIGNOFF PASS 29 passed with lock and record 23 of 23; all 13 own checks; check_power 11.193 and 1.104 mW (9.86%); SLVT 2.65% with 323 clock leaves in LVT; clk 315.0/56.0 ps; read bit 11 13.56 ps (missed); 12 swapped cells at 18.79 to 19.85 ps on the final extraction (make swap_guard; missed); routed cells 10885.0 um2
c14_candidate,2026-12-27,9869b82,signoff,0.62,,8.33,0,0,,83561,,mended port faults (f49e7ec) laid out from synthesis; first attempt stopped in CTS on a loop through a clock net repair buffer (fixed in 9869b82); from placement with NUM_CORES=14: global route +15.09 ps and clk 342.5/66.8 ps; detailed route 66 min 30.0 GB 0 violations 531350 um; 56 pins over the slew limit and 2 nets split by the timing ECO; ECO route attempt 2 (NUM_CORES=6) 7 nets +2.04 ps; recovery +0.62/+10.29 ps SLVT 2.13% read path 40.61 ps; swap_guard 0 of 45816 (worst 20.01 ps); sign-off in parts (--only slack corners electrical size constrained exceptions power clocks sdc) passed; hresetn assertion 479.70 ps at SS; other sign-off checks and own checks not run
r25_release,2026-12-27,0c0edd7,signoff,0.62,0.0,8.33,0,0,10803,83561,52.68,release run of release 1.4 from a clean clone with the release bars: SIGNOFF PASS 29 passed with lock and record 23 of 23; layout equal to c14 (same final netlist and extraction); timing ECO 2 nets split and second ECO route attempt after DRT-1231; recovery SLVT 2.13%; read path 40.61 ps (bit 9); swap_guard 0 of 45816; clock-pin slew 43.35 ps at TT; stopped by the end of the session in its own checks; second part on 2026-12-28 in a new clone of 0c0edd7 on the same build folder (every stage up to date): SIGNOFF PASS again with the release bars and all 13 own checks (check_power 11.231 and 1.104 mW 9.83%; scan 8325 of 8327 functional flip-flops on chains; check_array +632.98/+104.77 ps) with exit status 0 in 1 h 41 min 40 s; release 1.4 declared
