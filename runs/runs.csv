run,date,commit,stage,evaluators,cells,area_um2,wns_ps,tns_ps,hold_ps,overflow,drc,notes
slices_freed,2026-12-20,392845e,detailed placement,4,,,,,,,,"stand-in netlist of 44,000 cells; slice registers freed after global placement, 1,625 of 3,506 left their slots; kept fixed since (slices_fixed.rst)"
trial_1,2026-12-20,392845e,detailed placement,4,72135,10123.7,-354.8,-137032.8,4.0,0,,"netlist of the RTL in progress, 50,009 cells; utilization 52.75%; 24 cells under the keep-out cut off VSS (keepout_rail.rst)"
trial_2,2026-12-20,fd279d4,detailed placement,4,71180,10103.4,-384.5,-97343.1,4.0,0,,"row under the keep-out removed, M6 every 5.4 um and M7 every 10.8 um; drop estimate 2.57% VDD and 2.38% VSS (keepout_rail.rst)"
main_1,2026-12-20,fd279d4,detailed placement,4,69922,9900.7,-428.0,-93722.2,4.0,0,,"first placement of the synthesized netlist, 49,650 cells; utilization 52.73%; drop estimate 2.19% and 1.84%; worst path from the transpose buffer, fixed in slices (first_placement.rst)"
main_2,2026-12-20,8d2d199,detailed placement,4,66543,9653.2,-349.3,-64718.1,4.0,0,,"transpose buffer left to the placer; drop estimate 1.83% VDD and 2.43% VSS; worst paths in the SATD column adders (first_placement.rst)"
stitch_rvt,2026-12-20,efab1dd,detailed placement,4,53447,9081.0,-361.8,-76788.0,3.9,0,,"chains stitched; don't-use list without the RVT sequential cells, as before 0bd9f27: global placement left 8,241 of 13,176 flip-flops and clock gates RVT (Stitched placement on LVT flip-flops)"
main_3,2026-12-20,efab1dd,detailed placement,4,53286,9056.9,-447.1,-45082.3,2.5,0,,"chains stitched, 13,105 tie cells gone; every flip-flop and clock gate LVT; 585 failing endpoints (Stitched placement on LVT flip-flops)"
main_4,2026-12-20,11c69d4,detailed placement,4,54624,9156.5,-249.3,-27756.0,2.5,0,,"setup repair after slew repair; 452 failing endpoints, 196 of them in u_satd; drop estimate 2.20% VDD and 2.95% VSS (Stitched placement on LVT flip-flops)"
main_5,2026-12-20,8537082,detailed placement,4,54556,9098.9,-274.7,-62002.6,-2.3,0,,"netlist of 49,767 cells after the decision and drain change, -313 ps at synthesis; 934 failing endpoints; scan_en tree of 3,087 cells; utilization 52.89%; drop estimate 2.26% VDD and 2.13% VSS; early sign-off 5 of 5 groups passed (Stitched placement on LVT flip-flops)"
main_6,2026-12-20,e879571,detailed placement,4,53328,9031.1,-289.7,-28225.5,-9.6,0,,"netlist of 49,465 cells after the analysis change, -321 ps at synthesis; 370 failing endpoints; utilization 52.76%; drop estimate 3.83% VDD, next to a clock gate west of statistics bank 1, and 1.82% VSS (Stitched placement on LVT flip-flops)"
main_7,2026-12-20,299a900,detailed placement,4,54887,9125.1,-142.7,-10621.9,-4.6,0,,"netlist of 49,587 cells after the scheduler change; 290 failing endpoints, 134 in u_satd; utilization 52.91% (Stitched placement on LVT flip-flops)"
main_8,2026-12-20,299a900,detailed placement,4,55950,9366.9,-261.5,-49309.3,-8.6,0,,"netlist of 50,742 cells (13,445 flip-flops) after the SATD and scheduler change, copied out of synthesis before the run; 800 failing endpoints, worst in u_cost; utilization 52.89%; drop estimate 2.73% VDD and 3.95% VSS, at the SATD column clock gate; early sign-off 5 of 5 groups passed (Stitched placement on LVT flip-flops)"
synth_e2_s0,2026-12-20,4493a8a,synthesis,2,49220,7677.6,-278.0,-53841.9,,,,"seed 0; 49,156 logic cells, 12,854 registers; area without the SRAMs; slack by ideal clocks before repair (synth_evaluators.rst)"
synth_e3_s0,2026-12-20,4493a8a,synthesis,3,49631,7730.0,-302.2,-53957.7,,,,"seed 0; 49,557 logic cells, 12,885 registers; area without the SRAMs; slack by ideal clocks before repair (synth_evaluators.rst)"
synth_e4_s0,2026-12-20,4493a8a,synthesis,4,50217,7804.6,-319.7,-57060.7,,,,"seed 0; 50,153 logic cells, 12,916 registers; area without the SRAMs; slack by ideal clocks before repair (synth_evaluators.rst)"
synth_e5_s0,2026-12-20,4493a8a,synthesis,5,49880,7793.4,-278.4,-66401.3,,,,"seed 0; 49,812 logic cells, 12,947 registers; area without the SRAMs; slack by ideal clocks before repair (synth_evaluators.rst)"
synth_e2_s1,2026-12-20,4493a8a,synthesis,2,48898,7659.8,-291.9,-38042.9,,,,"seed 1; 48,813 logic cells, 12,854 registers; area without the SRAMs; slack by ideal clocks before repair (synth_evaluators.rst)"
synth_e3_s1,2026-12-20,4493a8a,synthesis,3,49270,7712.7,-259.7,-71361.4,,,,"seed 1; 49,177 logic cells, 12,885 registers; area without the SRAMs; slack by ideal clocks before repair (synth_evaluators.rst)"
synth_e4_s1,2026-12-20,4493a8a,synthesis,4,48861,7764.3,-253.0,-50065.9,,,,"seed 1; 48,806 logic cells, 12,916 registers; area without the SRAMs; slack by ideal clocks before repair (synth_evaluators.rst)"
synth_e5_s1,2026-12-20,4493a8a,synthesis,5,49824,7787.0,-275.2,-59011.3,,,,"seed 1; 49,756 logic cells, 12,947 registers; area without the SRAMs; slack by ideal clocks before repair (synth_evaluators.rst)"
synth_e2_s2,2026-12-20,4493a8a,synthesis,2,49214,7678.9,-317.2,-66201.2,,,,"seed 2; 49,124 logic cells, 12,854 registers; area without the SRAMs; slack by ideal clocks before repair (synth_evaluators.rst)"
synth_e3_s2,2026-12-20,4493a8a,synthesis,3,49639,7737.4,-296.8,-69894.8,,,,"seed 2; 49,567 logic cells, 12,885 registers; area without the SRAMs; slack by ideal clocks before repair (synth_evaluators.rst)"
synth_e4_s2,2026-12-20,4493a8a,synthesis,4,49952,7789.4,-286.1,-56017.4,,,,"seed 2; 49,891 logic cells, 12,916 registers; area without the SRAMs; slack by ideal clocks before repair (synth_evaluators.rst)"
synth_e5_s2,2026-12-20,4493a8a,synthesis,5,49895,7798.1,-284.6,-50330.5,,,,"seed 2; 49,829 logic cells, 12,947 registers; area without the SRAMs; slack by ideal clocks before repair (synth_evaluators.rst)"
route_trial,2026-12-20,8d94814,detailed route,4,74529,10484.3,0.0,0.0,6.7,0,0,"netlist in progress of 50,014 cells, chains not stitched; setup +12.1 ps at the slow corner on extracted wires; an M5 strip beside the register file pins took the router from 329 violations to 0 (First routed layouts)"
route_main_1,2026-12-20,c2e75f1,detailed route,4,66429,10295.6,0.0,0.0,4.8,0,0,"netlist of main_6, 49,465 cells; setup +10.5 ps; register file clock 31 ps after the register mean (First routed layouts)"
route_main_2,2026-12-20,101d509,detailed route,4,65925,10231.7,0.0,0.0,5.2,0,0,"a clock buffer for each SRAM pin; setup +22.3 ps; clk 290.9 ps at the slow corner, spread 19.9 ps; sign-off timing passed but for 92 unbuffered ports, with 88.5 ps setup and 9.1 ps hold (First routed layouts)"
route_main_3,2026-12-20,48896f8,detailed route,4,66015,10252.1,0.0,0.0,3.6,0,0,"444 port buffers; setup +27.3 ps; port registers within 9.9 ps of the mean clock arrival; keep-out clean; sign-off placement, grid, routing, macros, electrical, slack, clocks, drc and lvs passed with 72.0 ps setup and 10.6 ps hold; (First routed layouts)"
synth_t_e2_s0,2026-12-20,4e6acf9,synthesis,2,53174,8487.2,-208.1,-20262.1,,,,"seed 0; 53,121 logic cells, 15,029 registers; after the timing changes; area without the SRAMs; slack by ideal clocks before repair (synth_evaluators.rst)"
synth_t_e3_s0,2026-12-20,4e6acf9,synthesis,3,53543,8558.7,-216.8,-9069.7,,,,"seed 0; 53,500 logic cells, 15,101 registers; after the timing changes; area without the SRAMs; slack by ideal clocks before repair (synth_evaluators.rst)"
synth_t_e4_s0,2026-12-20,4e6acf9,synthesis,4,54039,8631.0,-208.4,-10119.4,,,,"seed 0; 53,942 logic cells, 15,173 registers; after the timing changes; area without the SRAMs; slack by ideal clocks before repair (synth_evaluators.rst)"
synth_t_e5_s0,2026-12-20,4e6acf9,synthesis,5,54498,8687.9,-208.6,-7265.7,,,,"seed 0; 54,442 logic cells, 15,245 registers; after the timing changes; area without the SRAMs; slack by ideal clocks before repair (synth_evaluators.rst)"
synth_t_e2_s1,2026-12-20,4e6acf9,synthesis,2,52781,8468.9,-208.0,-11750.4,,,,"seed 1; 52,750 logic cells, 15,029 registers; after the timing changes; area without the SRAMs; slack by ideal clocks before repair (synth_evaluators.rst)"
synth_t_e3_s1,2026-12-20,4e6acf9,synthesis,3,53252,8536.1,-213.7,-13109.0,,,,"seed 1; 53,203 logic cells, 15,101 registers; after the timing changes; area without the SRAMs; slack by ideal clocks before repair (synth_evaluators.rst)"
synth_t_e4_s1,2026-12-20,4e6acf9,synthesis,4,53874,8628.1,-264.8,-59719.6,,,,"seed 1; 53,811 logic cells, 15,173 registers; after the timing changes; area without the SRAMs; slack by ideal clocks before repair (synth_evaluators.rst)"
synth_t_e5_s1,2026-12-20,4e6acf9,synthesis,5,54554,8685.0,-214.1,-10488.2,,,,"seed 1; 54,495 logic cells, 15,245 registers; after the timing changes; area without the SRAMs; slack by ideal clocks before repair (synth_evaluators.rst)"
synth_t_e2_s2,2026-12-20,4e6acf9,synthesis,2,52815,8471.1,-208.0,-9400.2,,,,"seed 2; 52,773 logic cells, 15,029 registers; after the timing changes; area without the SRAMs; slack by ideal clocks before repair (synth_evaluators.rst)"
synth_t_e3_s2,2026-12-20,4e6acf9,synthesis,3,53359,8545.1,-209.6,-14850.4,,,,"seed 2; 53,298 logic cells, 15,101 registers; after the timing changes; area without the SRAMs; slack by ideal clocks before repair (synth_evaluators.rst)"
synth_t_e4_s2,2026-12-20,4e6acf9,synthesis,4,54385,8657.7,-214.0,-8282.9,,,,"seed 2; 54,339 logic cells, 15,173 registers; after the timing changes; area without the SRAMs; slack by ideal clocks before repair (synth_evaluators.rst)"
synth_t_e5_s2,2026-12-20,4e6acf9,synthesis,5,54369,8680.5,-165.4,-14702.4,,,,"seed 2; 54,320 logic cells, 15,245 registers; after the timing changes; area without the SRAMs; slack by ideal clocks before repair (synth_evaluators.rst)"
route_main_4,2026-12-20,1b8bb7f,detailed route,4,70458,11309.3,0.0,0.0,4.7,0,0,"netlist of 55,178 cells and 15,427 registers, -215.5 ps at synthesis and -89.6 ps after placement; setup +42.6 ps; clk 257.3 ps at the slow corner, spread 27.1 ps; port registers within 8.6 ps of the mean; sign-off placement, grid, routing, macros, electrical, slack, clocks, drc and lvs passed with 104.1 ps setup and 9.3 ps hold; the hand-off in build/pnr (First routed layouts)"
final_1,2026-12-20,6b33efd,final (routed),5,70552,11286.8,63.2,0.0,4.3,5,0,"whole flow from a clean checkout: synthesis 54,851 cells; placement WNS -94.1 ps; setup +63.2 ps slow, hold +4.3 ps fast on extracted wires; 5 M2 edges over the cut capacity left to the router, 0 router violations (final_1.rst)"
final_2,2026-12-20,0cda886,final (routed),5,72279,11592.3,29.8,0.0,3.3,8,0,"RTL after the timing changes; placement WNS -20.1 ps, TNS -94 ps; sign-off 27 of 28 checks, electrical failed on 7 scan_en tree pins at 405 ps against 320 ps (final_2.rst)"
final_3,2026-12-20,4cdabcd,ECO (routed),5,72283,11592.9,65.5,0.0,9.1,8,0,"final_2 with the slew ECO from a clean checkout; SIGNOFF PASS, 28 checks; setup +65.5 ps SS, hold +9.1 ps FF by sign-off; IR 2.87% (signoff_2.rst)"
final_4,2026-12-20,31c6a65,final (routed),5,73302,11660.2,72.4,0.0,10.5,22,0,"drain and decision stacks to depth 5, 54,273 cells; scan_en timed as in shift in the layout; lowest M6 pair 0.54 um up; placement WNS +34.4 ps; sign-off layout and timing checks passed, setup +72.4 ps SS, hold +10.5 ps FF; IR 2.75% VSS over the steady-state workload (final_4.rst)"
trial_m5,2026-12-20,31c6a65,final (routed),5,73550,11623.9,,,,20,0,"final_4 with the M5 straps every 5.4 um; flow estimate setup +70.3 ps; IR 2.00% VSS, 1.30% VDD (final_4.rst)"
final_5,2026-12-21,4b1d6b0,ECO (routed),5,73550,11623.9,96.4,0.0,10.3,20,0,"clean checkout with the M5 straps every 5.4 um; SIGNOFF PASS, 29 checks with the outline goal and nine planted faults; setup +96.4 ps SS, hold +10.3 ps FF; IR 2.00% VSS over the steady-state workload at 60.5 mW; workload 6,960 cycles a CTU (signoff_3.rst)"
release_1_0,2026-12-21,4b1d6b0,sign-off (release),5,73550,11623.9,96.4,0.0,10.3,20,0,"signoff --release on the checkout of final_5: SIGNOFF FAIL on the planted fault of finding S3 alone (faults 9 of 10); record 30 of 30 within 2% (release_1_0.rst)"
final_6,2026-12-21,536e531,ECO (routed),5,72969,11602.2,71.9,0.0,10.1,10,0,"scheduler cuts without holding its pops; global route keeps a first repair within the limit (10 edges; a second round had left 282); SIGNOFF PASS, 29 checks with ten planted faults; setup +71.9 ps SS, hold +10.1 ps FF; IR 1.82% VSS (signoff_4.rst)"
t1,2026-12-21,67d9b9c,sign-off (trial),5,63154,10793.0,87.3,0.0,6.0,23,0,"final_6's netlist with the scan order stage, delay cells for hold, no margin, SRAM clocks ahead and enable buffers; hold buffers 11,199 to 1,201; SIGNOFF FAIL on the record alone (cell area); 60.0 mW (release_1_1.rst)"
final_7,2026-12-21,aefc604,ECO (routed),5,60117,10523.1,80.1,0.0,7.1,0,0,"release 1.1: chains in clock tree order, 806 hold buffers, residual pins over their registers, decision unit without depth-5 group fields, outline of 1.0 kept; no overflow; SIGNOFF PASS, 29 checks with ten planted faults, recorded; 56.6 mW; IR 1.45% VSS (release_1_1.rst)"
release_1_1,2026-12-21,aefc604,sign-off (release),5,60117,10523.1,80.1,0.0,7.1,0,0,"signoff --release on the checkout of final_7 after recording: SIGNOFF PASS, 30 checks, record 32 of 32 within 2%, faults 10 of 10 (release_1_1.rst)"
hold_1,2026-12-21,54afaa6,sign-off (slack electrical routing),5,60249,10530.9,79.8,0.0,8.6,0,0,"final_7's database with hold repaired after routing to 3.2 ps under both constraint sets; 132 hold cells added; flow's final hold +3.6 / +22.0 ps at FF / SS (hold_after_route.rst)"
hold_2,2026-12-21,5aad80e,sign-off (slack electrical routing),5,60184,10527.2,79.8,0.0,8.6,0,0,"as hold_1 with no margin under the layout constraints; 67 hold cells added, 873 in all; flow's final hold +3.3 / +21.7 ps at FF / SS (hold_after_route.rst)"
spares_1,2026-12-21,eaa1a5a,ECO (routed),5,62798,10736.1,75.5,0.0,6.6,0,0,"release 1.2 spare cells: 66 clusters, 1,231 spares and 328 ties (161.2 um2), starting utilization 53.18%; spare clock pins hung on the clk tree once it is built (812 tree buffers); sign-off of structure, slack, clocks, electrical and placement passed, hold at FF 0.5 ps under final_7; power and the full sign-off not run"
final_7_power,2026-12-21,aefc604,sign-off (power),5,60117,10523.1,,,,0,,"release 1.1 rebuilt for the power split: 56.62 mW at TT, of it the clock 7.27 mW, SRAMs 26.79 mW, leakage 0.70 mW; 706 clk tree buffers (release_1_2.rst)"
spares_2,2026-12-21,4504bed,sign-off (full),5,63863,10877.0,75.3,0.0,9.1,0,0,"68 clusters, a clock gate in every second cluster and beside the slices, spare flip-flops on register leaves, hold stage on the routed wires; 1,312 clk tree buffers; SIGNOFF FAIL on the record alone (58.88 mW, 10,877 um2), 29 checks passed (release_1_2.rst)"
spares_3,2026-12-21,4504bed,sign-off (trial),5,62088,10746.2,72.7,0.0,8.3,,,"spares_2 with a clock gate in every fourth cluster, not committed: 812 clk tree buffers, 57.49 mW, clock 8.02 mW; slack and power read (release_1_2.rst)"
final_8,2026-12-21,c070497,hold (routed),5,61979,10713.8,88.5,0.0,8.7,0,0,"release 1.2 from a clean checkout: 1,301 spares and 340 ties, tree leaf clusters of 40 registers and 40 um (692 clk buffers), 51 hold cells on the routed wires; flow's final hold +3.3 / +16.4 ps FF / SS; SIGNOFF PASS, 28 checks with ten planted faults, recorded; 56.44 mW; IR 1.41% VSS (release_1_2.rst)"
eco_base,2026-12-21,890a7e9,sign-off (slack),5,61979,10713.8,88.5,0.0,8.7,,,"base of the metal-only ECO dry runs: release 1.2 layout of commit c070497 (that of b9437da); spare check 1,301 spares in 68 clusters, all free, worst reach 17.77 um (ao32), 17.58 um (dff), 32.26 um (icg); sign-off slack alone +88.5 ps SS, +8.7 ps FF; the ECO stage reads +29.5 / +3.3 ps (Metal-only ECO dry runs)"
eco_drain_number,2026-12-21,890a7e9,ECO (metal only),5,61979,10713.8,88.5,0.0,8.7,,0,"CTU number kept on an error CTU: one and2 spare 10.6 um from its nets, 4 nets touched, 5 rewired by sign-off's count; 140,930 cells unchanged, 31 base layers equal, equivalent to the patched RTL; sign-off frozen, routing, drc, lvs, slack passed (PARTIAL); stage 35 s (Metal-only ECO dry runs)"
eco_satd_truncate,2026-12-21,890a7e9,ECO (metal only),5,61979,10713.8,89.1,0.0,8.7,,0,"SATD block sums truncated: ten spares in clusters c19, c25 and c11, 8.4 to 23.9 um from their nets, 26 nets touched, 28 rewired by sign-off's count; 31 base layers equal, equivalent to the patched RTL with the stages of its own synthesis (780 s without an answer with the placed synthesis's); sign-off five checks passed (PARTIAL); stage 33 s (Metal-only ECO dry runs)"
eco_select_split,2026-12-21,890a7e9,ECO (metal only),5,61979,10713.8,88.5,0.0,8.7,,0,"timing fix with one spare BUFx2 taking 20 of the 24 loads of net702: the worst register-to-register path, select_q[10] to sq_q[33], from +52.9 to +64.8 ps SS in the stage's reading, and above +126.9 ps in sign-off's (+120.9 before); 31 base layers equal, equivalent to the unchanged RTL; sign-off five checks passed (PARTIAL); stage 35 s (Metal-only ECO dry runs)"
base_layers_fail,2026-12-21,890a7e9,base-layer check,,,,,,,,,"make test-base-layers on the release 1.2 GDS: FAIL on 11 layers with one INVx1 moved by one site (0.054 um) and on 6 with it made an INVx2 in place, as it must (Metal-only ECO dry runs)"
release_1_2,2026-12-21,497a2fb,sign-off (release),5,61979,10713.8,88.5,0.0,8.7,0,0,"make signoff with --release on a clean checkout of 497a2fb (the ECO stage merged): the layout of final_8 byte for byte; SIGNOFF PASS, 30 checks with the lock, record 32 of 32 within 2%, faults 10 of 10; own checks passed (release_1_2.rst)"
correlation_8,2026-12-21,1c7bfbe,correlation,5,61979,10713.8,29.4,0.0,3.3,0,0,"final_8 timed one corner a session against sign-off's table: with the router's crosstalk terms and factors the 143 worst setup ends at SS read -165.1 to -6.7 ps under sign-off, without them -9.4 to +2.2 (117 ends) and hold at FF -0.1 to +0.7 (110 ends) (Flow and sign-off timing)"
grade_1,2026-12-21,1ab5f31,global route (1.2 GHz),5,,,-97.6,-97.6,,0,,"working tree before commit cc24515; first layout of the 1.2 GHz grade: only rst_n missed, under a one-period bound that the 550 ps budget and 345 ps of tree latency already exceed; stopped before detailed routing (release_1_3.rst)"
grade_2,2026-12-21,cc24515,final (1.2 GHz),5,61448,10633.6,24.4,0.0,3.7,0,0,"working tree of commit cc24515 with the hooks of 3a24947 but for their comments; reset pins at the interface's fixed 1 ns bound; sign-off failed the shift mode on that bound (-2.36 ns), everything else passed; 64-register leaves gave 1,024 tree buffers; SLVT port buffers; reviewed (design review G1 to G10)"
hooks_1,2026-12-21,3a24947,final (1.0 GHz),5,61146,10628.9,58.4,0.0,3.4,0,0,"1.0 GHz grade rebuilt with the flow timing as sign-off does; 196 hold buffers against 1,058; not signed off (release_1_3.rst)"
final_9,2026-12-21,fb36630,sign-off (1.0 GHz),5,61151,10629.2,63.8,0.0,5.0,0,0,"SIGNOFF PASS kpse, 29 checks, faults 10 of 10, own checks passed; flow's final reading on OpenROAD's extraction +64.4/+5.0 ps; 201 hold buffers; 56.88 mW at TT; drop 1.38% (release_1_3.rst)"
grade_3,2026-12-21,fb36630,sign-off (1.2 GHz),5,61837,10679.1,8.7,0.0,3.9,0,0,"SIGNOFF PASS kpse_1200 with its locked limits (833 ps, SRAMs at 2.4 mW), 29 checks, faults 10 of 10, own checks passed; SLVT 3.6%; 348 hold buffers; 67.33 mW at TT; drop 1.67%; abstract equal to the 1.0 GHz grade's (release_1_3.rst)"
release_1_3,2026-12-21,cbad80f,sign-off (release),5,61151,10629.2,63.8,0.0,5.0,0,0,"clean checkout of cbad80f: make signoff --release for kpse and for GRADE=kpse_1200 (61,837 cells, +8.7/+3.9 ps); both final DEFs identical to final_9 and grade_3; SIGNOFF PASS each, 30 checks with the lock, record 32 of 32, faults 10 of 10; own checks passed (release_1_3.rst)"
tall_1,2026-12-21,603633a,sign-off (tall derivative),5,62066,10691.8,53.8,0.0,4.4,0,0,"derivative kpse_tall, height over width 1.601, die 25,427 um2; a first start with the files before 603633a stopped at the slice stage on a region top off the row grid; SIGNOFF PASS kpse_tall with --record, 29 checks, faults 10 of 10, own checks passed; final reading +53.4/+4.4 ps; 182 hold buffers; 57.76 mW at TT; drop 1.51%; tightest gcell 107% (release_1_4.rst)"
rebuild_13,2026-12-21,603633a,final (1.0 and 1.2 GHz),5,61151,10629.2,,,,0,0,"both grades of release 1.3 rebuilt from empty build folders with the common scripts changed for the derivative: final DEFs identical byte for byte to final_9 and grade_3; not signed off again beyond release_1_4 (release_1_4.rst)"
release_1_4,2026-12-21,60c251e,sign-off (release),5,62066,10691.8,53.8,0.0,4.4,0,0,"three clean checkouts of 60c251e: make signoff --release for kpse, GRADE=kpse_1200 and GRADE=kpse_tall; 1.0 and 1.2 GHz final DEFs identical to final_9 and grade_3; SIGNOFF PASS each, 30 checks with the lock, record 32 of 32, faults 10 of 10; own checks passed; derivative's correlation within 0.3 ps; figures are the derivative's (release_1_4.rst)"
final_10,2026-12-22,7f60098,sign-off (1.0 GHz),5,61153,10629.3,63.8,0.0,5.1,0,0,"routed again from final_9's placement with every routed step on OpenROAD's extraction; hold repair read +5.0 ps at FF after its own extraction, 10 cells; SIGNOFF PASS kpse with --record, 29 checks, faults 10 of 10, own checks passed; correlation within 0.3 ps; views' SPEF equal to sign-off's (release_1_5.rst)"
grade_4,2026-12-22,7f60098,sign-off (1.2 GHz),5,61848,10679.7,8.7,0.0,5.1,0,0,"routed again from grade_3's placement on OpenROAD's extraction; hold repair 27 cells, +5.1 ps at FF as sign-off reads (was +3.9 ps); a first sign-off run killed by the kernel for memory beside two others, run again alone: SIGNOFF PASS kpse_1200 with --record, own checks passed (release_1_5.rst)"
tall_2,2026-12-22,7f60098,sign-off (tall derivative),5,62073,10692.2,53.8,0.0,5.3,0,0,"routed again from tall_1's placement on OpenROAD's extraction; hold repair 34 cells, +5.2 ps at FF, sign-off +5.3 ps (was +4.4); SIGNOFF PASS kpse_tall with --record, own checks passed (release_1_5.rst)"
eco15_satd_truncate,2026-12-22,773957e,metal-only ECO (1.0 GHz),5,61153,,,,,,0,"satd_truncate on final_10: the release 1.2 change file and a second with bank 1's enable complemented gave no answer in the equivalence check (exit 2), sign-off's equivalence named block_acc_q[1][24] and [1][2]; third file proved in 27 s; 10 gates, 17 nets routed again, 0 violations; patched RTL fails the locked bench, 9 of 16; full sign-off 25 passed, bench, coverage, mutants, gatesim and record failed (release_1_5.rst)"
eco15_select_split,2026-12-22,e68070f,metal-only ECO (1.0 GHz),5,61153,,,,,,0,"select_split derived again on final_10: 8 loads of rebuffer5247 behind a spare buffer, path +13.7 ps at the stage; proved equivalent in 16 s; full sign-off 29 passed, record failed without a row; with --record SIGNOFF PASS kpse-eco-select_split (release_1_5.rst)"
release_1_5,2026-12-22,e3c000c,sign-off (release),5,61153,10629.3,63.8,0.0,5.1,0,0,"three clean checkouts of e3c000c: make signoff --release for kpse, GRADE=kpse_1200 and GRADE=kpse_tall; final DEFs identical to final_10, grade_4 and tall_2; SIGNOFF PASS each, 30 checks with the lock, record 32 of 32, faults 10 of 10; own checks passed; figures are the 1.0 GHz grade's (release_1_5.rst)"
final_11a,2026-12-22,be7cd3e,sign-off (1.0 GHz),5,62392,10774.4,55.2,0.0,5.2,0,,"first sign-off of the gated RTL (174 clock gates): 27 passed, rtl failed (arrays written on several gated clocks stayed memories, $mem_v2) and faults failed (cut_spares_expansion patch no longer applied); fixed by one gate per array in 38aaa39 (release_1_6.rst)"
final_11,2026-12-22,bba48ff,sign-off (1.0 GHz),5,61217,10667.9,64.5,0.0,5.1,0,0,"148 clock gates, leaf BUFx8 and trunk BUFx12f; SIGNOFF PASS 29 checks, own checks passed; power 44.87 mW, standard cells 18.08 mW (30.09 in final_10), clock 3.80 mW (release_1_6.rst)"
grade_5,2026-12-22,bba48ff,sign-off (1.2 GHz),5,62676,10810.8,5.2,0.0,5.1,0,0,"gated RTL, threshold recovery 1,739 of 1,799 SLVT cells to LVT; SIGNOFF PASS 29 checks, own checks passed; power 53.41 mW, standard cells 21.41 mW (35.33 in grade_4), clock 4.58 mW; cells' leakage at SS 0.649 to 0.562 mW (release_1_6.rst)"
tall_3,2026-12-22,bba48ff,sign-off (tall derivative),5,62287,10760.9,62.2,0.0,5.0,0,0,"gated RTL, 1,477 clock buffers; SIGNOFF PASS 29 checks, own checks passed; power 44.83 mW, standard cells 18.04 mW (30.97 in tall_2), clock 3.65 mW against 3.80 mW in final_11 (release_1_6.rst)"
release_1_6,2026-12-23,88a245b,sign-off (release),5,61217,10667.9,64.5,0.0,5.1,0,0,"clean clones: make signoff --release for kpse (at 7e39206), GRADE=kpse_1200 and GRADE=kpse_tall (at 88a245b); final DEFs identical to final_11, grade_5 and tall_3; SIGNOFF PASS each, 30 checks, record 32 of 32, faults 10 of 10; own checks passed; figures are the 1.0 GHz grade's (release_1_6.rst)"
final_12,2026-12-23,cac6287,sign-off (1.0 GHz),5,62026,10725.8,60.1,0.0,5.0,0,0,"mended start under HOLD and image wait after reset; flow unchanged; SIGNOFF PASS 29 checks, faults 12 of 12, own checks passed; power 44.80 mW, clock 3.76 mW (release_1_7.rst)"
grade_6,2026-12-23,cac6287,sign-off (1.2 GHz),5,62380,10795.7,1.8,0.0,5.0,0,0,"mended RTL; worst setup from tree_tready into the drain's beat count; SIGNOFF PASS 29 checks, faults 12 of 12, own checks passed; power 53.48 mW, 75 SLVT cells (release_1_7.rst)"
tall_4,2026-12-23,cac6287,sign-off (tall derivative),5,62432,10747.3,61.8,0.0,4.4,0,0,"mended RTL in the tall outline; SIGNOFF PASS 29 checks, faults 12 of 12, own checks passed; power 45.08 mW, clock 3.84 mW; wire length 463.4 mm against 444.2 in tall_3 (release_1_7.rst)"
