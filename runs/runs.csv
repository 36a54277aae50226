run,commit,grid,stage,cells,cell_area_um2,utilization_pct,wns_ps,tns_ps,hold_wns_ps,overflow,drc,record,note
r01a,b3d3ad0,4x4,placement,76082,9808,55.1,16.2,0,-12.1,,,r01_tap_grid.rst,trial grid on a 174.42 um die; WNS at the resizer
r01b,b3d3ad0,3x3,synthesis,53347,6607,,,,,,,r01_tap_grid.rst,3x3 chosen; placed count nearest 49000
r02,f98fe9d,3x3,placement,55749,7192,51.6,-32.1,-89.2,-12.3,,,r02_outline.rst,165.24 um die from the first synthesis; utilization under 53%
r03,f98fe9d,3x3,placement,55732,7193,53.0,19.7,0,-11.9,,,r02_outline.rst,163.08 um die from 53% of the r02 placed area
r04,bc3ba54,3x3,placement,55747,7195,53.0,0.8,0,-12.1,,,r02_outline.rst,8 scan chains of 769 and 770 stitched after skip-io placement; CI flow checks and signoff --early pass
r05,1643dd1,3x3,placement,55963,7214,53.1,16.1,0,-11.9,,,,reload hang fix; placed database for the first tree
r05b,53fd010,3x3,detailed route,60917,7684,55.0,-1.3,-3.6,10.0,0,1,r05_tree_route.rst,timing at global route; one M4 spacing violation at the line delay and bank edge; tree: insertion 338.6 ps and skew 26.3 ps at SS; 3925 hold buffers
r05c,53fd010,3x3,final,60917,7684,55.0,17.2,0,-12.4,0,1,r05_tree_route.rst,extracted parasitics with the flow constraints; flow IR estimate 5.2% VDD and 5.3% VSS; GDS written after the record
r06a,e717a86,3x3,global route,61028,7689,55.0,1.4,0,10.0,0,,r06_route.rst,line delays 2.16 um off the banks; trunk supplies connected; scan_en to pclk false path cut global-route repair from about 14 minutes to 140 s; 4015 hold buffers from the tree and global-route repairs
r06b,e717a86,3x3,final,61028,7689,55.0,31.4,0,-9.8,0,0,r06_route.rst,detailed route 1 h 59 min with no violation; flow extraction; flow IR estimate 5.28%
r07,2a38260,3x3,final,61816,7746,55.2,26.4,0,8.2,,0,r06_route.rst,final stage of r06 again with the hold repair: 703 buffers in shift and 85 in func and the block routed again; sign-off hold +8.5 ps but routing (14470 M2 min-area) and drc fail: the router patches were lost; flow IR estimate 5.29%
r08a,ff0c1a5,3x3,placement,55971,7215,53.1,,,,,,r08_route.rst,grid with M8/M9 at 2.0 um and 6.0 um pitch and line-delay straps; clean clone with an empty build folder
r08b,ff0c1a5,3x3,global route,58737,7520,54.0,0.4,0,10.0,0,,r08_route.rst,chains by clock leaf (leaf changes 3315 -> 713); mux leg balanced in test mode (-5.6 ps); clock nets on M4 to M7; 1733 hold buffers (225 on scan inputs); mode hold at FF +9.9 func and +8.4 shift; detailed route at 6 to 9 violations after 19 iterations when recorded
r09,5aafbe2,3x3,detailed route,,,,,,,0,9,r12_route.rst,same placement and global route as r08 on a new machine; detailed route stopped at iteration 23 with 6 to 9 rect-only markers on M4 at the clock trunk buffers' pins from iteration 4 on
r10,2700717,3x3,final,54960,7409.5,54.3,27.2,0,2.0,0,0,r12_route.rst,trunk rule double width on M5 to M7 only: detailed route clean at iteration 6 in 35 min; sign-off equiv failed on 2 registers (restitch moved a functional buffer) and the workload failed at gate level; drc lvs routing clocks pass
r11,419d667,3x3,final,54956,7409.1,54.3,28.2,0,1.8,0,0,r12_route.rst,restitch moves only the scan_out path buffers; whole sign-off: 26 checks pass and crossings fails (chains 1 to 3 end on pclk flops); drop 1.74%; 1705 hold buffers (673 port 227 scan 805 functional); shift FF clock gate imbalance 30.2 ps
r12,7a02411,3x3,final,54957,7409.2,54.3,21.0,0,0.8,0,0,r12_route.rst,restitch puts the APB run at the head of every chain; whole sign-off SIGNOFF PASS (27 checks); drop 1.19% VDD 1.74% VSS; 1706 hold buffers (667 port 227 scan 812 functional); shift FF clock gate imbalance 30.8 ps against 25 (project clock report)
r13,ccca1e0,3x3,final,54957,7409.2,54.3,21.0,0,0.8,0,0,r17_route.rst,clean build of the release 1.0 commit from an empty build folder in 71 min: every stage database and the final netlist identical to run r12's; whole sign-off SIGNOFF PASS (27 checks); shift FF clock gate imbalance 30.8 ps against 25 (project clock report) as in r12
r13e,ccca1e0,3x3,final,,,,21.0,0,6.1,0,0,r17_route.rst,routed-database hold repair (make final HOLD_ECO=1) on a copy of run r13: 381 buffers; route of 846 nets clean at iteration 5; patches kept (89477 rectangles against 89142); sign-off routing drc and slack pass (hold +6.1 ps shift FF and +11.8 ps func FF)
r14,dff39c0,3x3,final,54841,7401.3,54.3,19.0,0,-0.9,0,0,r17_route.rst,clean build; test clock mux leg with repeaters and balanced at SS and FF: every project check passes (shift clock gates 23.1 ps SS and 10.5 ps FF); whole sign-off fails slack only: hold -0.9 ps in shift at FF on apb_wdata[7] to u_apb_regs write_data_q[7]; 1591 hold buffers
r15,a1f2a7a,3x3,final,56908,7551.9,54.8,7.7,0,2.5,0,0,r17_route.rst,clean build with a 16 ps hold margin after the tree and global route: whole sign-off SIGNOFF PASS (27 checks) and every project check passes; 3655 hold buffers (1442 on scan inputs) and setup +7.7 ps; margin returned to 10 ps
r16,f09c486,3x3,final,,,,,,,,,r17_route.rst,routed-database hold repair on a copy of run r15; stopped during its route once run r17 was chosen
r17,7f91b71,3x3,final,55213,7428.4,54.4,18.6,0,10.4,0,0,r17_route.rst,run r14 to detailed route (same stage inputs by content) and the final stage of 7f91b71 with the routed-database hold repair on by default (372 buffers; route clean at iteration 5): whole sign-off SIGNOFF PASS (27 checks) and every project check passes; 1963 hold buffers (823 port 292 scan 848 functional); shift clock gates 23.2 ps SS and 10.6 ps FF; shift SS insertion 349.4 ps
r18,7f91b71,3x3,final,55213,7428.4,54.4,18.6,0,10.4,0,0,r17_route.rst,clean build of 7f91b71 from an empty build folder: routed database DEF and final netlist identical to run r17; whole sign-off SIGNOFF PASS (28 checks with the record check against runs/signoff.csv) and every project check passes with run r17 figures
r19,82dafba,3x3,final,,,,,,,0,6,r19_spares.rst,spare clusters after detailed placement (35 clusters and 665 cells; placement otherwise that of r17); first start at f565d5a stopped in the tree stage on a spare flop's tied clock; tree global and detailed route clean; the routed-database hold repair stopped at iteration 50 with 6 Rect Only markers on the rerouted clock trunk (M5)
r19b,833a3eb,3x3,final,,,,,,,0,2,r19_spares.rst,final stage on r19's routed database with the trunk's wires kept with their rule: 2 Metal Spacing markers (rule spacing to VDD at clk_trunk_1 on M2); stopped
r19c,df0b43d,3x3,final,55889,7507.1,54.7,28.4,0,10.8,0,0,r19_spares.rst,final stage on r19's routed database with the trunk's wires kept and its rule lifted for the route: clean at iteration 5; whole sign-off failed electrical only (one scan hop of 105 um at 333.4 ps slew against 320 at SS) and the target check's spare share (fill cells counted)
r20,833a3eb,3x3,detailed route,,,,,,,,,r19_spares.rst,clean build; stopped in its detailed route once r19b showed that its final stage would stop
r21,df0b43d,3x3,detailed route,,,,,,,0,0,r19_spares.rst,clean build from an empty build folder: every stage database from the floorplan to detailed route identical to r19's (5_route.odb 0e774fe5); stopped after detailed route since its final stage was that of an earlier commit
r22,6fc2c7e,3x3,final,55890,7507.2,54.7,28.4,0,11.5,0,0,r19_spares.rst,"clean checkout of 6fc2c7e, build folder empty: make signoff NUM_CORES=12 in 1 h 44 min, SIGNOFF PASS (29 checks) and every project check passes; release run SIGNOFF PASS (29 checks, lock and record included); 1974 hold buffers (823 port 296 scan 855 functional) and 1 slew buffer; databases not bit-identical to r19 (global placement 783f5e5a); release 1.2"
r23,442ce6c,3x3,final,55890,7507.2,54.7,28.4,0,11.5,0,0,r23_occlusion_off.rst,"clean checkout of 442ce6c, build folder empty: make signoff NUM_CORES=12, SIGNOFF PASS (29 checks) and every project check passes; every database equal to r22's (3_3_place_gp 783f5e5a, 5_route a234144d); release 1.2 rebuilt"
r23a,5297ce5,3x3,eco,55890,7507.2,54.7,29.2,0,5.6,,0,r23_occlusion_off.rst,"OCCLUSION_OFF on r23's final database, 46 spares: routed clean; sign-off FAIL in equiv and rtl (slot 1 renumbered by the widened set) and routing (trunk spacing on M5); 362 nets rerouted"
r23b,d8bdf80,3x3,eco,55890,7507.2,54.7,29.0,0,4.9,,0,r23_occlusion_off.rst,"OCCLUSION_OFF again on r23's final database: SIGNOFF PASS omr_eco (29 checks, with --record) and every project check passes; 151 nets rerouted, no cell added moved resized or removed"
r24,7230955,3x3,eco,55890,7507.2,54.7,29.0,0,4.9,,0,r23_occlusion_off.rst,"clean checkout of de11705, build folder empty, make final; checkout moved to 7230955 and make -k -j3 signoff: SIGNOFF PASS omr (29) and omr_eco (30), run_signoff and run_signoff_eco PASS; base and change databases equal to r23 and r23b; release run of release 1.3"
r25,27566f8,3x3,global route,,,,0.2,0,10.0,0,,r26_first_item_apb_reset.rst,"first layout of rtl/ with OCCLUSION_OFF folded in, the slot request on offer and the APB logic reset on a pclk edge: global route clean (setup +0.2 ps and hold +10.0 ps over estimated wires, 93 hold buffers); stopped in detailed route when the review of the fixes found the reset copy's crossing fault (H-1) and two more claim cases (H-2, H-3)"
r26,8c5f981,3x3,final,55409,7470.4,54.5,14.3,0,5.0,0,0,r26_first_item_apb_reset.rst,"clean checkout of 8c5f981, build folder empty: make final NUM_CORES=10 in 1 h 35 min; run_signoff.sh --record at 099dd88 SIGNOFF PASS (28 checks), make signoff at bff8ebb SIGNOFF PASS (29 checks) with every project check and the reset phase sweep (502 of 502) passing; release run SIGNOFF PASS (29 checks, lock 139 files, record 18 of 18); 1856 hold buffers (779 port 311 scan 766 functional) and 5 slew buffers; release 1.4"
r27a,c691db6,3x3,final,,,,14.3,0,5.0,,,r27_grid_repair.rst,"first form of the supply grid repair on run r26's database (uncommitted): M7 piece removed and all 12704 M3 via-stack pads made 38 nm tall; sign-off failed routing (59 LEF58 M3 line-end keep-out markers), frozen and goals"
r27,c2f1ec2,3x3,final,55409,7470.4,54.5,14.3,0,5.0,0,0,r27_grid_repair.rst,"supply grid repair on run r26's database (make grid-eco): M7 piece and its V7 array removed, 2295 M3 via-stack pads made 37 nm tall; SIGNOFF PASS omr_grid_repair (29 checks, --record); release build: clean checkout of c691db6 rebuilt r26 bit for bit (43013f1a), moved to dee101c, make signoff run_signoff OPEN (metal gap check fails on M1 only, 15522 places, listed), repaired 6_final.odb 8b99b6e9 as at c2f1ec2; release run SIGNOFF PASS (30 checks, lock 139 files, record 18 of 18); release 1.5"
