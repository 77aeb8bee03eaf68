run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,note
synth_first,2026-12-20,2d463de,synth,-106,-47910,-,-,-,19972.5,65473,WNS by the layout estimate of synthesis; TNS by ideal clocks before repair (WNS -304 there); area and cells with the 16 macros; SLVT 7.6%
synth_effort_high,2026-12-20,2d463de,synth,-73,-290828,-,-,-,19908.9,64158,high effort on the same RTL; WNS by the layout estimate of synthesis; TNS by ideal clocks before repair (WNS -345 there); SLVT 4.4%; proved equal to the RTL
cts_sram_branches_1,2026-12-20,2d463de,4_cts,8.9,0.0,7.8,-,-,22758,83084,SRAM clock branches off the units' trees (scripts not yet committed); 2164 hold buffers; macro leads at FF -67 to 46 ps
cts_sram_branches_2,2026-12-20,2d463de,4_cts,7.5,0.0,7.2,-,-,22786,83180,copies of the unit clock gates on the root tree feed the macros (scripts not yet committed); 2142 hold buffers; leads at FF 12 to 50 ps
groute_overflow_1,2026-12-20,2d463de,5_1_groute,8.0,0.0,4.0,986,-,22842,84145,from cts_sram_branches_1; stopped before detailed routing: overflow at the staging channel's east pin edge
groute_overflow_2,2026-12-20,2d463de,5_1_groute,4.7,0.0,7.6,967,-,23010,85904,from cts_sram_branches_2; stopped before detailed routing: overflow at the staging channel's east pin edge
route_trial_1,2026-12-20,2d463de,5_2_route,-,-,-,986,537452,22842,84145,trial detailed route of groute_overflow_1's stopped database; the router rests after its first start
synth_scan_mode_untimed,2026-12-20,3806eb3,synth,-65,-114932,-,-,-,19754.2,62098,same RTL as 2d463de; scan_mode bound removed from the flow SDC; WNS by the layout estimate; TNS by ideal clocks before repair (WNS -254 there); SLVT 4.2%; proved equal to the RTL
route_timing_views_A,2026-12-20,fe166a0,5_2_route,-,-,-,5716,528791,22786,83180,trial on cts_sram_branches_2: global route with 0.6 on M2 and 0.45 on M3; router without timing views; rests after its first start with 30% of the wire on M2 and 46% on M3
route_timing_views_C,2026-12-20,fe166a0,5_2_route,-,-,-,5716,0,22786,83180,trial A's global route; router with both corners' views and the flow constraints; 0 violations after iteration 5 in 20 s
groute_causes_b,2026-12-20,fe166a0,5_1_groute,10.1,0.0,9.3,1062,0,22479,79395,new netlist (64158 cells); east staging column MX; SRAM leaf buffers BUFx12f (708 hold buffers); route step with views closed its stopped global route to 0 violations
groute_causes_d,2026-12-20,fe166a0,5_1_groute,13.9,0.0,9.0,116,-,22480,79347,via stacks from rails of two cuts a level; M3 capacity +32%
groute_causes_e,2026-12-20,fe166a0,5_1_groute,19.0,0.0,8.1,140,-,22485,79714,macro via stacks of two cuts as well
groute_causes_f,2026-12-20,fe166a0,5_1_groute,15.8,0.0,8.1,46,-,22493,79823,e's clock tree database; M6 and M7 keep back 15%; overflow left on M6 at macro pin edges
groute_causes_h,2026-12-20,fe166a0,5_1_groute,28.9,0.0,8.3,47,-,22500,79253,staging channel 24.5 um and transmit band 10 um; overflow moved to the east run column's pin edge
groute_causes_l,2026-12-20,fe166a0,5_1_groute,20.1,0.0,10.3,156,-,22713,81031,dropped: placement blockages between stacked macros; 1719 hold buffers as the SRAM clock buffers were pushed away
groute_causes_m,2026-12-20,fe166a0,5_1_groute,5.0,0.0,10.8,6,-,22481,78228,west band 32.1 um with pack band 10 um and transmit band 8 um; network no longer spills east of the bank channel; 735 hold buffers
groute_causes_r,2026-12-20,fe166a0,5_1_groute,16.0,0.0,8.9,0,-,22414,77700,M6 and M7 keep back 10%; rows 1.08 um short of macro sides; first global route without overflow; 586 hold buffers
flow_route_1,2026-12-20,fe166a0,5_2_route,16.0,0.0,8.9,0,452,22414,77700,make route; slack from the global route step; router: 0 after iteration 5 then 4 M4 spacing markers between the payload and east run columns (0.02 um apart) and 448 of the macros' M4 supply pins that the router does not count; payload column moved 0.236 um away
flow_route_2,2026-12-20,fe166a0,5_2_route,14.8,0.0,8.5,0,0,22348,77060,make route (8 threads): placed WNS +9.1 ps; 639 hold buffers after the tree; global route without overflow; router 0 violations after iteration 5 in 14 s; check_drc 0; slack from the global route step
final_1,2026-12-20,9b86c43,6_final,17.0,0.0,7.9,0,0,22348,77060,make final with fillers of all three flavours; extracted timing at SS and FF; check_drc 0
signoff_first,2026-12-20,9b86c43,signoff,29.1,0.0,7.9,0,0,-,-,"first whole sign-off: 22 checks passed; bench and gate simulation (pack context),  structure (reserved bits),  crossings (unlisted) and record failed"
groute_reserve,2026-12-20,3004271,5_1_groute,15.2,0.0,7.8,6,-,22488,78198,after the pack fix: 6 tracks over M6's kept-back capacity at a staging pin edge and no edge short of tracks; left to detailed routing
final_2,2026-12-20,3004271,6_final,21.2,0.0,8.1,6,0,22488,78198,make final; router 0 violations; extracted timing at SS and FF
signoff_pass,2026-12-20,3004271,signoff,28.1,0.0,8.2,6,0,11774,72829,second whole sign-off: SIGNOFF PASS; cell area without macros; IR drop 2.20%; power 112.8 mW at TT with macros
pdn_mesh_groute,2026-12-20,52c2048,5_1_groute,15.0,0.0,8.1,4,-,22504,78164,M8 straps between the rails and over the macros joined to the M9 straps; macro grids without halo; every M9 crossing has its stack (494 missing before); placed drop 0.47% VDD and 0.41% VSS; uncommitted flow changes on this commit
pdn_mesh_final,2026-12-20,52c2048,6_final,17.8,0.0,7.5,4,0,22504,78164,make route final gds on the M8 and M9 mesh; router 0 violations; signoff --only grid power ir drc routing passed: drop 2.03% VDD and 1.90% VSS (present grid 2.06% and 2.20%); drc 0 on 89 windows
synth_defined_reads,2026-12-20,356596a,synth,-74,-,-,-,-,19868.4,62457,defined prefetch store reads and resets held across the domains; WNS by the layout estimate of synthesis; no warnings; proved equal to the RTL with unknown RTL values held strict
scan_branches_trial,2026-12-20,52c2048,6_final,35.9,0.0,8.1,-,0,11672,-,chains stitched by clock branch (uncommitted flow change on this commit); slack from sign-off's slack check; 970 hold buffers (2064 before) of which 263 serve scan inputs alone (1163); branch hops 5 (668)
final_rtl_only,2026-12-20,356596a,6_final,19.7,0.0,8.9,8,0,22624,78740,new RTL on the earlier stitching and grid; slack from the final step's own extraction
final_3,2026-12-20,a194106,6_final,26.7,0.0,7.2,4,0,22417,-,"closure layout: new RTL,  chains by clock branch,  M8 and M9 mesh; slack from the final step's own extraction; router 0 violations; 891 hold buffers of which 378 serve scan inputs alone; leakage at TT 59.6 uW"
grid_earlier_same_netlist,2026-12-20,a194106,6_final,14.7,0.0,7.6,10,-,-,-,closure netlist with the grid of 3998efb (M8 in the ring only); sign-off grid and IR checks only: drop 2.28% VDD and 2.16% VSS against 2.30% and 2.11% with the mesh
signoff_closure,2026-12-20,a194106,signoff,35.3,0.0,6.6,4,0,11703,71900,third whole sign-off: SIGNOFF PASS with 30 checks; cell area without macros; IR drop 2.30% VDD and 2.11% VSS; power 112.4 mW at TT with macros
release_1_0,2026-12-20,f9b3ef6,signoff,35.3,0.0,6.6,4,0,11703,71900,release 1.0: make signoff with the release bars from a clean clone; SIGNOFF PASS with 30 checks; identical final DEF; own checks passed; 68.5 minutes
timing_models,2026-12-21,8a2224b,views,-,-,-,-,-,-,-,"models of the 1.0 build (layout of a194106) against the release 1.0 sign-off run; port arcs set to flat timing; inputs equal flat sign-off within 0.002 ps; outputs 25.6 ps (SS) and 14.1 ps (FF) below it at clk; check-views passed"
bench_random_start,2026-12-21,5bd8794,bench,-,-,-,-,-,-,-,"all twelve testbench runs from random initial values (seed 1); before the assertions waited for the first core reset every run stopped at time 0 on the transmit window check, after it all twelve passed; netlist unchanged"
leaf_order_try1,2026-12-21,92dacfa,6_final,25.4,0.0,7.0,-,0,22372,-,"chains reordered by clock leaf after the tree (uncommitted flow change on this commit), hold margin 5, host 8 more, staging lead 15 more, setup margin 0; slack from the final step's own extraction; hops between leaves 4631 to 897; 317 hold buffers from the tree step"
leaf_order_try1_timing,2026-12-21,92dacfa,signoff,33.4,0.0,8.6,-,-,-,-,"the same layout in sign-off's timing group alone: worst hold three scan hops in u_tx (8.6 to 10.5 ps) and one host input (10.3 ps)"
leaf_order_margin12,2026-12-21,92dacfa,6_final,18.7,0.0,11.1,-,0,22366,-,"as leaf_order_try1 with hold margin 12 and host 4 more; 318 hold buffers from the tree step; setup lost on the prefetch run end adder"
leaf_order_margin10,2026-12-21,92dacfa,6_final,30.0,0.0,5.7,-,0,22351,-,"as leaf_order_try1 with hold margin 10 and host 6 more; one path lost 4 ps of hold in detailed routing"
final_1_1,2026-12-21,e8e269b,6_final,45.5,0.0,11.8,2,0,22354,71184,"leaf order, hold margin 12, host 4 more, setup margin 15; slack from the final step's own extraction; 539 hold buffers of which 48 serve scan inputs alone; leakage at TT 55.7 uW; same DEF at 5 and 8 threads"
final_1_1_timing,2026-12-21,e8e269b,signoff,51.4,0.0,12.3,-,-,11639,71184,"the same layout in sign-off's timing group alone; hold the same in func and shift"
signoff_1_1_first,2026-12-21,ada3f10,signoff,51.4,0.0,12.3,2,0,11639,71184,"first whole sign-off of the 1.1 layout (1eb1a52): SIGNOFF FAIL with 29 checks passed; the two floorplan faults went uncaught since the floorplan check read the reordered chain file; check-views failed by 1.50 ps of setup at FF on the reference register pick"
views_1_1,2026-12-21,dd8f60d,views,-,-,-,-,-,-,-,"models of the 1.1 layout on sign-off's extraction with port arcs set to flat timing; reference register 0.03 ps from the mean at SS and FF; check-views passed, readbacks within 0.14 ps, inputs equal flat sign-off, outputs 26.6 ps (SS) and 14.3 ps (FF) below it at clk"
signoff_1_1,2026-12-21,5bada63,signoff,51.4,0.0,12.3,2,0,11639,71184,"whole sign-off of the 1.1 layout (1eb1a52): SIGNOFF PASS with 30 checks, 10 faults; recorded; IR drop 2.43% VDD and 2.02% VSS; power 112.3 mW at TT with macros; own checks and report-paths passed; 68.9 minutes"
release_1_1,2026-12-21,b4e96f4,signoff,51.4,0.0,12.3,2,0,11639,71184,"release 1.1: make signoff with the release bars from a clean clone; SIGNOFF PASS with 30 checks; identical final DEF; own checks and report-paths passed; 70.3 minutes"
ci_1_1,2026-12-21,b4e96f4,ci,-,-,-,-,-,-,-,"make ci by .ci/run from a clean clone with an empty environment and 4 threads: 6 passed in 16.3 minutes"
eco_signatures,2026-12-21,-,eco,-,-,-,-,-,-,-,"trial before bba80cb: cone nets matched to layout nets by random signatures alone gave 47 cone gates; equiv failed on u_ring.reg_engine, u_ring.out_data[0] and [1] and u_pack.stage_head_data[29]; matches are now proved over their cone leaves"
eco_unescaped_names,2026-12-21,bba80cb,eco,46.6,0.0,12.3,-,0,-,-,"ECO with proved matches (136 cone gates): parasitics failed on 32 nets partly extracted, new names had plain brackets; slack check passed; fixed in 617c2b1"
eco_function,2026-12-21,617c2b1,signoff,-,-,-,-,-,-,-,"ECO revision design, bench, coverage, mutants: passed; lines 100%, branches 99.8%, mutants 28 of 30 and 19 of 20, 3 survivors as in 1.1; bench 539 cycles a vector"
eco_new_nets_repair,2026-12-21,617c2b1,eco,44.2,0.0,12.3,-,0,-,-,"repair on the patch's own nets only: sign-off setup at SS +44.2 ps (worst u_pack.buffer_read[1] to body_position[8]); equiv, frozen, parasitics, slack passed, rtl, crossings, structure, gatesim passed; check-floorplan failed chain balance (clk chains 2300 to 2306)"
eco_shared_scan_buffer,2026-12-21,ad6beff,eco,-,-,-,-,-,-,-,"chains balanced and rewired nets repaired: equiv failed on 43 u_tx registers and one macro pin, workload failed on the final netlist; a scan output's path ran through repair buffers shared with functional logic; fixed in adfc385"
eco_record,2026-12-21,adfc385,signoff,51.4,0.0,12.3,-,0,11661,71368,"ECO revision, 16 checks with --record passed (equiv, frozen, placement, routing, slack, power, ir among them); 197 cells added, 13 removed, none moved, 451 nets rerouted; IR 2.40% VDD and 2.00% VSS; power 111.4 mW; own checks, check-views and report-paths passed"
eco_rest,2026-12-21,8b84dfe,signoff,-,-,-,-,0,-,-,"ECO revision, the checks that the record run left out, on the layout of adfc385: rebuilt, structure, crossings, grid, lvs, macros, corners, gatesim (24 of 24), rtl, drc passed; levels not applicable; with the faults check (10 of 10) run alone before it"
release_1_2_first,2026-12-21,509195d,signoff,51.4,0.0,12.3,-,0,11661,71368,"release 1.2 run 1: make signoff with the release bars from a clean clone; 1.1 half SIGNOFF PASS (29 checks) with own checks and report-paths passed; ECO half SIGNOFF FAIL on faults (power fault's clean run: make ECO=engine check-power had no rule for a placed netlist on a clean build), 30 other checks passed; 209.5 minutes; fixed in 0f2548a"
release_1_2_eco,2026-12-21,0f2548a,signoff,51.4,0.0,12.3,-,0,11661,71368,"release 1.2 run 2: make ECO=engine signoff-one with the release bars in the same build folder; SIGNOFF PASS (31 checks, faults 10 of 10, frozen, goals, rebuilt, record 17 of 17); own checks and report-paths passed; no layout step rerun; 100.9 minutes"
ci_1_2,2026-12-21,509195d,ci,-,-,-,-,-,-,-,"make ci by .ci/run from a clean clone with an empty environment and 4 threads, beside the release run: 7 passed in 26.4 minutes"
ci_1_2_alone,2026-12-21,0f2548a,ci,-,-,-,-,-,-,-,"make ci by .ci/run from a clean clone with an empty environment and 4 threads, nothing beside it: 7 passed in 26.3 minutes (ECO bench, coverage and mutants 7.0 of them)"
ci_1_2_lanes,2026-12-21,b6ec710,ci,-,-,-,-,-,-,-,"make ci by .ci/run from a clean clone with an empty environment and 8 threads, in two lanes of 4, beside the single-threaded exceptions check of the release run: 7 passed in 16.7 minutes (function lane 15.7: function 7.3, ECO 8.1, random 0.3; layout lane 16.7: place 3.7, equiv 0.4, early 7.3, checks 5.4)"
release_1_2,2026-12-21,ea4031c,signoff,51.4,0.0,12.3,-,0,11661,71368,"release 1.2: make signoff SIGNOFF_FLAGS=--release THREADS=8 from a clean clone with an empty build folder; 1.1 layout SIGNOFF PASS (29 checks, record 17 of 17, faults 10 of 10) and ECO revision SIGNOFF PASS (31 checks, frozen, goals, rebuilt, record 17 of 17, faults 10 of 10); own checks and report-paths passed on both layouts; 233.6 minutes"
ci_1_2_lanes_alone,2026-12-21,0b18a47,ci,-,-,-,-,-,-,-,"make ci by .ci/run from a clean clone with an empty environment and 8 threads, in two lanes of 4, nothing beside it: 7 passed in 14.7 minutes (function lane 14.6: function 7.5, ECO 6.9, random 0.2; layout lane 14.7: place 3.6, equiv 0.4, early 6.5, checks 4.2)"
grade1200_synth,2026-12-21,122b759,synth,-,-,-,-,-,20069.5,65889,the release 1.2 sources synthesized with clk at 833 ps; 5.6% SLVT; worst slack -186 ps by ideal clocks before repair; proved equal to the release 1.2 RTL
grade1200_run1,2026-12-21,122b759,5_1_groute,-40.7,-,12.2,26,-,22756,-,"first placement of the 1.2 GHz grade in the release outline: placed -7.8 ps (ideal clocks); after the tree -40.0 ps on scan_en into the ring domain, transmit outputs -11.4, run ends -0.4; global route stopped on 26 tracks of overflow (limit 20)"
grade1200_run2,2026-12-21,-,6_final,-6.3,-104.3,9.8,31,0,22740,-,"scan_en into the ring domain under the 909 ps bound in the grade's layout constraints, overflow limit 40; sign-off --only slack: setup +16.6 ps (transmit outputs from the core reset synchronizer), hold +8.0 ps (scan_in[3])"
grade1200_run3,2026-12-21,-,5_1_groute,-26.8,-2279.6,12.0,36,-,-,-,core reset synchronizer clocked 107 ps earlier from the root; transmit outputs +33.0 ps after the tree; not routed
grade1200_run4,2026-12-21,ee4e878,6_final,9.1,0.0,11.2,53,0,22775,-,"hold aim 14 ps, scan inputs 6 ps more; global route stopped at 53 tracks with limit 40, routed with limit 80; sign-off --only slack: setup +24.7 ps, hold +6.2 ps (host_tuser[0])"
grade1200_run5,2026-12-21,9aff93c,6_final,17.4,0.0,12.3,20,0,22732,-,"the base layout's run columns: macros, regions and M8/M9 straps as release 1.2; host hold margin 10; sign-off --only slack: setup +33.1 ps, hold +11.3 ps (scan_in[4])"
grade1200_run6,2026-12-21,-,6_final,24.3,0.0,11.8,12,0,22730,-,"scan input margin 10 ps in the tree step; sign-off --only slack: setup +38.1 ps, hold +10.3 ps (scan_in[4], rebuffered by the global route's repair)"
grade1200_run7,2026-12-21,2f1ba82,6_final,31.3,0.0,12.8,13,0,22872,-,"scan and host input hold margins of 10 ps in the grade's layout constraints for every repair; sign-off --only slack: setup +22.2 ps, hold +11.5 ps (scan hop u_tx.skid_word[516] to [458])"
grade1200_run8,2026-12-21,70b8806,6_final,31.3,0.0,14.2,13,0,-,-,"scripted timing ECO on the routed database before the final step: 135 cells added, 280 nets rerouted; sign-off --only slack: setup +22.4 ps, hold +11.5 ps on the same hop (layout reads it at 14.7)"
grade1200_run9,2026-12-21,9f014f9,6_final,31.2,0.0,17.1,13,0,-,-,"ECO hold aim 17 ps: 411 cells added, 9 resized or moved, 837 nets rerouted, no router violation; sign-off --only slack: setup +22.4 ps (tx_tready into u_tx.skid_word[203]), hold +16.3 ps, both modes"
ci_1200_lanes,2026-12-21,9aff93c,ci,-,-,-,-,-,-,-,"make ci by .ci/run from a clean clone with an empty environment and 6 threads, in three lanes of 3, beside the grade's sign-off slack check and view build: 10 passed in 16.6 minutes (function lane 15.8, layout lane 16.6, grade lane 11.1: place 3.0, equiv 0.4, early 7.7)"
ci_1200_lanes_2,2026-12-21,8c63c83,ci,-,-,-,-,-,-,-,"make ci by .ci/run from a clean clone with an empty environment and 6 threads, in three lanes of 3, beside the grade's whole sign-off: 10 passed in 17.1 minutes (function lane 16.5, layout lane 17.1, grade lane 12.8: place 4.5, equiv 0.6, early 7.7)"
grade1200_run10,2026-12-21,13d9aa3,6_final,29.9,0.0,17.1,18,0,-,-,"core reset synchronizer clocked 25 ps earlier, at about the mean arrival; routed ECO 426 cells added, 861 nets rerouted; sign-off --only slack: setup +18.7 ps (tx_tready into u_tx.stage_busy), hold +16.5 ps, both modes"
grade1200_signoff_run9,2026-12-21,257414d,signoff,22.4,0.0,16.3,-,0,12187.6,-,"whole sign-off of the grade with --record on the run 9 layout: SIGNOFF FAIL, 30 passed, clocks failed (port_skew: core reset synchronizer 107 ps before the mean at SS); faults 10 of 10; IR 2.62% VDD, 2.67% VSS; power 125.1 mW"
grade1200_signoff_run10,2026-12-21,71b53cf,signoff,18.7,0.0,16.5,-,0,12168.7,77503,"whole sign-off of the grade with --record on the run 10 layout: SIGNOFF FAIL, 30 passed, ir failed (VSS 3.18% at a clock leaf buffer between stacked run banks; VDD 2.80%), now a pending row; clocks, faults 10 of 10, frozen, rebuilt passed; power 124.9 mW; own checks, check-views and report-paths passed"
grade1200_run11,2026-12-22,-,5_1_groute,-20.9,-1432.6,13.9,95,-,22885,-,rows 1.08 um above and below macros (no rows between stacked banks) for the IR miss: after the tree -51.2 ps with 831 hold buffers; global route stopped on 95 tracks of overflow; not kept
ci_1200_lanes_3,2026-12-22,8c9ab82,ci,-,-,-,-,-,-,-,"make ci by .ci/run from a clean clone with an empty environment and 6 threads, in three lanes of 3, beside the grade's whole sign-off: 10 passed in 16.4 minutes (function lane 15.9, layout lane 16.4, grade lane 10.9)"
grade1200_run12,2026-12-22,-,6_final,20.7,0.0,15.0,44,0,-,-,"trial for the IR miss, in a clone of 99b2df2 with rows 0.81 um above and below macros (two rows left in each 2.16 um gap): routed; sign-off --only power,ir,slack: setup +26.3 ps, hold +14.5 ps, power 126.6 mW, IR VDD 4.19% at clock leaf buffer clkbuf_leaf_48 just west of the west run column, VSS 1.88%; not kept"
grade1200_run13,2026-12-22,-,4_cts,-,-,-,-,-,-,-,"clock cells moved where the flow's own static drop solve (default activity) read over 1.5%: 425 moved and that solve's worst drop did not fall (VDD 6.10%, VSS 3.95%); stopped after the tree"
grade1200_run14,2026-12-22,-,6_final,27.8,0.0,16.7,14,0,-,-,"tree cells legalized with 9 free sites a side, clock cells farther than 4 um from the last stack of a rail end moved (78, 51 pushed back by the legalizer); sign-off --only power,ir: VDD 3.38% at clkbuf_leaf_1_clk (36.94, 82.35), VSS 2.07%, power 125.0 mW"
grade1200_run15,2026-12-22,-,6_final,19.2,0.0,17.0,5,0,-,-,"as run 14 with trades of places with logic cells (98 traded, none left at a far rail end); scratch probe VDD 3.24%, VSS 2.88% (traded buffers gathered west of the gap)"
grade1200_run16,2026-12-22,-,6_final,14.9,0.0,16.4,15,0,-,-,"trades, and a pack fault (over 3 um of clock cells within 4 um in three rows): logic cells moved by the trades; scratch probe VDD 2.22%, VSS 1.22%"
grade1200_run17,2026-12-22,-,6_final,15.2,0.0,17.0,21,0,-,-,"clock cells into free row space, no other cell moving, pack limit 3 um: 447 moved; scratch probe VDD 1.47%, VSS 1.70%"
grade1200_run18,2026-12-22,-,6_final,20.1,0.0,17.1,22,0,-,-,"pack limit 6 um: 356 moved, 10 um on average; scratch probe VDD 1.30%, VSS 1.45%"
grade1200_run19,2026-12-22,-,6_final,34.1,0.0,16.8,15,0,-,-,"tree buffers and inverters only (clock gates and SRAM branches stay), setup repair aim 30 ps: 345 moved; scratch probe VDD 1.94%, VSS 1.33%"
grade1200_run20,2026-12-22,-,6_final,15.7,0.0,-,7,0,-,-,"run 19 with setup repair aim 15 ps, to tell its two changes apart: scratch probe VDD 1.66%, VSS 1.93%"
grade1200_run21,2026-12-22,d07b9f5,6_final,34.1,0.0,16.8,15,0,-,-,"run 19's settings committed and rebuilt in the main tree: final DEF equal to run 19's byte for byte; base tree and final DEF equal to release 1.2's"
grade1200_signoff_run21,2026-12-22,99fb3da,signoff,17.5,0.0,16.2,-,0,12188,-,"signoff --only power,ir,slack,clocks,placement,routing --record on run 21: IR VDD 2.06%, VSS 1.49% (the pending row failed as nothing failed under it, and was removed); clocks failed the port-register skew rule (u_core_reset.u_sync.q 47.7 ps before the mean of 339.1 ps at SS); setup +17.49 ps (tx_tready into u_tx.skid_word), hold +16.25 ps, power 125.15 mW"
grade1200_run22,2026-12-22,-,6_final,30.6,0.0,16.8,29,0,-,-,"core reset synchronizer on its own leaf (CLOCK_EARLY_REGISTERS empty)"
grade1200_run23,2026-12-22,-,6_final,31.1,0.0,16.9,21,0,-,-,"tx_tready taken 25 ps later than its budget in the grade's layout constraints (sign-off counts it from the reference register's late clock); scratch probe VDD 1.57%, VSS 1.24%"
grade1200_signoff_run23,2026-12-22,6e9101b,signoff,40.0,0.0,15.7,-,0,11844,-,"signoff --only slack,placement,routing,power --record on run 23 (the release candidate): setup +40.0 ps, hold +15.7 ps both modes, power 122.23 mW, wire 665,060 um; 8 figures renewed in runs/signoff.csv"
ci_1200_lanes_4,2026-12-22,99fb3da,ci,-,-,-,-,-,-,-,"make ci by .ci/run from a clean clone with an empty environment and 6 threads, beside the grade's sign-off check of run 21: 10 passed in 1261 s"
release_1_3_attempt,2026-12-22,9ea6cc7,release,-,-,-,-,-,-,-,"make signoff SIGNOFF_FLAGS=--release THREADS=15 from a clean clone, three sign-off lanes: both layouts in 367 s (base final DEF equal to release 1.2's); memory 47.6 GB of 48 GB in the 45th minute, the kernel killed the base and grade sign-offs; stopped at 49 minutes by killing its process group (runs/release_1_3.rst)"
ci_1200_lanes_5,2026-12-22,9ea6cc7,ci,-,-,-,-,-,-,-,"make ci by .ci/run from a clean clone with an empty environment and 4 threads, beside the release 1.3 attempt: 10 passed in 1801 s"
grade1200_signoff_release_bars,2026-12-22,9ea6cc7,signoff,40.0,0.0,15.7,-,0,11844,74257,"make GRADE=1200 signoff-one SIGNOFF_FLAGS=--release in the clean clone of the release 1.3 attempt (layout of 6e9101b): SIGNOFF FAIL, 30 passed, record failed on synth_cells (64366 vs 65873, renewed after by --only size --record) and excepted_endpoints (5482 vs 5480, a pending row); IR 1.79% VDD, 1.72% VSS; clocks and faults 10/10 passed; own checks: dft, refill passed, check-views failed func FF by 1.04 ps against 1 ps"
mend_tests,2026-12-22,88d9f48,bench,-,-,-,-,-,-,-,"signoff --only design,bench: errors seed 9 and wake seed 10 fail on the RTL of 48b968d (STATUS after a truncated vector 0/20/40 cycles after a core reset reads 0; host_tready high in cycle n+3 with the engine disabled) and pass on 88d9f48; other ten runs pass on both; vector_cycles 538.8, scattered_cycles 538"
mend_mutant97,2026-12-22,5ba59e5,bench,-,-,-,-,-,-,-,"signoff --only mutants on 88d9f48 left survivor 97 (ingress busy_next, buffer_count_next != 0 inverted) beside the known 13, 19 and 99; test_held_first in the wake run fails under that mutation in a scratch copy and the mutants check at 5ba59e5 counts 97 caught"
mend_base_final,2026-12-22,63be7ea,6_final,65.8,0.0,11.2,-,0,-,-,"base layout from the mended RTL, empty floorplan, 7 threads: final step in 152 s; layout's own extraction"
mend_eco_final,2026-12-22,63be7ea,6_final,48.7,0.0,11.8,-,0,-,-,"ECO step on the base layout of the mended RTL after 739b887 (balance pairing without an inverting scan-out cut, start cells locked through the repair): 195 cells added, 12 removed, 0 moved or resized, 430 nets routed again by the step, no router violations"
mend_grade_final,2026-12-22,63be7ea,6_final,3.2,0.0,16.8,-,0,-,-,"1.2 GHz grade from the mended RTL with the settings of run 23, empty floorplan, 7 threads: final step in 194 s; worst layout setup tx_tready into u_tx.stage_busy"
mend_quick_slack,2026-12-22,63be7ea,signoff,74.7,0.0,12.5,-,-,-,-,"signoff --only slack on the three layouts: base +74.7 ps SS / +12.5 ps FF, ECO +74.8 / +12.5, grade +34.9 / +16.1; grade --only clocks passed 16 of 16"
ci_mend,2026-12-22,1c97ebe,ci,-,-,-,-,-,-,-,"make ci by .ci/run from a clean clone with an empty environment and 4 threads, beside the ECO revision's power check: 10 passed in 910 s"
mend_signoff_eco,2026-12-22,5ba59e5,signoff,74.8,0.0,12.5,-,0,11691.9,71431,"make ECO=engine signoff-one SIGNOFF_FLAGS=--record (layout of 63be7ea): SIGNOFF PASS sortpack_engine, 31 checks (frozen 10 of 10, goals 5 of 5, faults 10 of 10, mutants 2 of 2); IR 2.51% VDD, 2.19% VSS; power 111.7 mW; nets rerouted 469; own checks: check-dft, check-refill (4 cycles), check-power (3.06%) passed, check-views failed 3 sessions with sign-off's parasitics (hold at SS 2.44 ps, shift setup 2.37 and 1.01 ps over the 1 ps tolerance); report-paths agrees with sign-off"
mend_signoff_base,2026-12-22,5ba59e5,signoff,74.7,0.0,12.5,-,0,11669.3,71248,"make signoff-one SIGNOFF_FLAGS=--record (layout of 63be7ea): SIGNOFF PASS sortpack, 29 checks (faults 10 of 10, mutants 2 of 2); IR 2.54% VDD, 2.22% VSS; power 112.6 mW; own checks: check-dft, check-refill (4 cycles), check-power (3.03%) passed, check-views failed 4 sessions with sign-off's parasitics (hold at SS 2.45 ps, setup 2.48 and 1.08 ps over the 1 ps tolerance); report-paths agrees with sign-off"
mend_signoff_grade,2026-12-23,5ba59e5,signoff,34.9,0.0,16.1,-,0,11898.6,74365,"make GRADE=1200 signoff-one SIGNOFF_FLAGS=--record (layout of 63be7ea): SIGNOFF PASS sortpack_1200, 31 checks (frozen, faults 10 of 10), the grade's first; IR 2.05% VDD, 1.79% VSS; power 123.0 mW; own checks: check-dft, check-refill (4 cycles), check-power (2.71%) and check-views (within 0.18 ps) passed"
ci_mend_final,2026-12-23,fa4d261,ci,-,-,-,-,-,-,-,"make ci by .ci/run from a clean clone with an empty environment and 8 threads, nothing heavy beside it: 10 passed in 616 s"
snap_tests,2026-12-23,2c88526,bench,-,-,-,-,-,-,-,"signoff --only design,bench: wake seed 10 (test_second_slot, 66 cases) and ring_reset_core_held seed 7 (test_ring_reset_reads, 84 reads) fail on the RTL of 848a4ba and pass on 02255fd; the other ten runs pass on both; vector_cycles 538.8, scattered_cycles 538"
snap_eco_stop,2026-12-23,02255fd,eco,-,-,-,-,-,-,-,"ECO step on the new base layout stopped: chain 3 had to give 4 flops to chain 2 and no end pairing on one branch could take them without an inverting scan-out cut; seen in the working tree with the RTL that 02255fd commits; the step's mend (runs in parts, entry ahead of the receiver's last flop) was committed first, at e5e8ead"
snap_base_final,2026-12-23,4a5eec6,6_final,31.5,0.0,11.6,-,0,11739.3,72051,"base layout from the RTL of 02255fd, empty floorplan, committed settings, in the clean checkout of make signoff (both layouts in 209 s); the layout's own extraction"
snap_eco_final,2026-12-23,4a5eec6,6_final,31.5,0.0,11.5,-,0,11762.9,72252,"ECO step on the base layout: 213 cells added (20 flops, 156 cone cells, 50 repair), 12 removed, 0 moved, 445 nets routed again, largest legalization move 37.4 um; chain balance 3 head to 2 inner, 4 flops"
snap_grade_final,2026-12-23,4a5eec6,6_final,5.1,0.0,16.9,-,0,11923.0,74763,"1.2 GHz grade from the RTL of 02255fd with the settings of the closure's last run; clock IR step moved 185 tree buffers, 9.9 um on average"
snap_signoff_base,2026-12-23,4a5eec6,signoff,33.2,0.0,11.6,-,0,11739.3,72051,"make signoff SIGNOFF_FLAGS=--record THREADS=12 from a clean checkout, base lane: SIGNOFF PASS sortpack, 28 passed (lock and record not applicable in the clone); IR 2.45% VDD, 1.87% VSS; power 112.8 mW; own checks check-power (2.60%), check-dft, check-refill (4 cycles), check-views (within 0.57 ps) and report-paths passed"
snap_signoff_eco,2026-12-23,4a5eec6,signoff,32.9,0.0,11.5,-,0,11762.9,72252,"same run, base lane after the base: SIGNOFF PASS sortpack_engine, 30 passed (frozen 10 of 10, goals 5 of 5 with 213 cells added, 0 moved, 497 nets rerouted); IR 2.42% VDD, 1.84% VSS; power 111.9 mW; own checks check-power (2.63%), check-dft, check-refill, check-views (within 0.50 ps) and report-paths passed"
snap_signoff_grade,2026-12-23,4a5eec6,signoff,20.1,0.0,16.1,-,0,11923.0,74763,"same run, grade lane: SIGNOFF PASS sortpack_1200, 30 passed (frozen 7 of 7); release bars +17 and +12 ps cleared; IR 1.84% VDD, 1.88% VSS; power 122.4 mW; own checks check-power (2.63%), check-dft, check-refill, check-views (within 0.50 ps) and report-paths passed; whole make signoff exit 0 in 7275 s"
ci_snap,2026-12-23,4a5eec6,ci,-,-,-,-,-,-,-,"make ci by .ci/run from a clean clone with an empty environment and 8 threads, nothing heavy beside it: 10 passed in 665 s"
ci_snap_docs,2026-12-23,648c863,ci,-,-,-,-,-,-,-,"make ci by .ci/run from a clean clone with an empty environment and 8 threads after the record and documents were committed: 10 passed in 704 s"
