run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,note
synth_first,2026-12-20,2d463de,synth,-106,-47910,-,-,-,19972.5,65473,WNS by the layout estimate of synthesis; TNS by ideal clocks before repair (WNS -304 there); area and cells with the 16 macros; SLVT 7.6%
synth_effort_high,2026-12-20,2d463de,synth,-73,-290828,-,-,-,19908.9,64158,high effort on the same RTL; WNS by the layout estimate of synthesis; TNS by ideal clocks before repair (WNS -345 there); SLVT 4.4%; proved equal to the RTL
cts_sram_branches_1,2026-12-20,2d463de,4_cts,8.9,0.0,7.8,-,-,22758,83084,SRAM clock branches off the units' trees (scripts not yet committed); 2164 hold buffers; macro leads at FF -67 to 46 ps
cts_sram_branches_2,2026-12-20,2d463de,4_cts,7.5,0.0,7.2,-,-,22786,83180,copies of the unit clock gates on the root tree feed the macros (scripts not yet committed); 2142 hold buffers; leads at FF 12 to 50 ps
groute_overflow_1,2026-12-20,2d463de,5_1_groute,8.0,0.0,4.0,986,-,22842,84145,from cts_sram_branches_1; stopped before detailed routing: overflow at the staging channel's east pin edge
groute_overflow_2,2026-12-20,2d463de,5_1_groute,4.7,0.0,7.6,967,-,23010,85904,from cts_sram_branches_2; stopped before detailed routing: overflow at the staging channel's east pin edge
route_trial_1,2026-12-20,2d463de,5_2_route,-,-,-,986,537452,22842,84145,trial detailed route of groute_overflow_1's stopped database; the router rests after its first start
synth_scan_mode_untimed,2026-12-20,3806eb3,synth,-65,-114932,-,-,-,19754.2,62098,same RTL as 2d463de; scan_mode bound removed from the flow SDC; WNS by the layout estimate; TNS by ideal clocks before repair (WNS -254 there); SLVT 4.2%; proved equal to the RTL
