run,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,utilization_pct
place-1,detail_place,120.0,0.0,8.9,0 (global route probe),not routed,6190,50.7
place-2,detail_place,172.8,0.0,7.6,0 (global route probe),not routed,6167,50.9
place-3,detail_place,101.5,0.0,9.0,global route not run,not routed,6194,50.8
place-4,detail_place,89.6,0.0,7.1,global route not run,not routed,6182,51.5
route-1,cts (stopped in hold repair),6.7,0.0,-75.5,global route not run,not routed,not written,not written
route-2,global_route,8.2,0.0,1.6,0,detailed route not finished,7469,56
route-3,cts (global route stopped in repair),10.3,0.0,2.8,0,not routed,7333,56
route-4,global_route (detailed route stopped at 60% of its first pass),41.4,0.0,1.3,0,8773 markers in the first pass when stopped,7118,55
route-5,detail_route,28.4 (extracted before ECO),0.0,-2.2 (extracted before ECO),0,0 markers after 4 passes,7118,55
signoff-1,signoff (routed database as final),28.4,0.0,-2.2,0,0 router markers; DRC passed on 50 of 247 windows,6993,54.7
route-6,global_route (detailed route not run),1.3,0.0,12.6,0,not routed,13043 (design area),56
route-7,detail_route and ECO (one threshold voltage swap; no reroute),34.1 (extracted),0.0,1.9 (extracted),0,0 markers after 6 passes,13043 (design area),56
signoff-2,signoff (route-7 final database),34.1,0.0,1.9,0,0 router markers; DRC passed on 50 of 247 windows,7300,55.5
signoff-3,signoff (route-7 final database; pending list updated),34.1,0.0,1.9,0,0 router markers; DRC passed on 50 of 247 windows,7300,55.5
route-8 trial B,global_route (tree without pads; stopped with EST-0104),47.9 (before repair),0.0,-32.5 (before repair),0,not routed,not recorded,54
route-8 trial F,clock_tree (gated trees padded; placement estimate),not recorded,not recorded,not recorded,not routed,not routed,not recorded,54
route-8,detail_route (padded tree with leaf repeaters; ECO stopped),-40.5 (extracted),not recorded,-277.7 (extracted),0,0 markers after 5 passes,12581 (design area),54
route-9 trial K7,global_route (tree of commit e46b609; estimate before repair),9.9,0.0,-21.1,0,not routed,not recorded,55
route-9,detail_route and ECO (commit e46b609; 7 hold buffers and 14 nets rerouted in the ECO),66.6 (extracted),0.0,-1.5 (extracted before ECO),0,0 markers after 4 passes and after the ECO route,13149 (design area),57
signoff-4,signoff (route-9 final database; pending rows left in),66.1,0.0,5.0,0,0 router markers; DRC passed on 50 of 247 windows,7407,56.0
release-1.0,detail_route and ECO (commit 9181b61; ECO found nothing to repair),127.8 (extracted),0.0,5.9 (extracted),0,0 markers after 5 passes,12698 (design area),55
release-1.0 sign-off,signoff (release-1.0 final database),127.8,0.0,6.4,0,0 router markers; DRC passed on 50 of 247 windows,6955,54.0
hold-2 trial R1,global_route (release 1.0 tree; hold repair by HB4xp67 to 10 ps; 675 + 586 hold buffers),78.2,0.0,9.4,0,not routed,12440 (design area),53
hold-2 trial R2,global_route (gate clones over 8 leaves within 40 um; 628 + 575 hold buffers; 17 clock nets over 85 ps at SS on the estimate),83.3,0.0,8.7,0,not routed,12352 (design area),53
hold-2 trials R3 to R6,global_route (stopped: clock nets over 85 ps at SS or EST-0104 in repair),not recorded,not recorded,not recorded,0,not routed,not recorded,not recorded
hold-2 trial R7,global_route (commit a997641: R1 with the clock slew stop; identical to R1),78.2,0.0,9.4,0,not routed,12440 (design area),53
hold-3 trial R8,global_route (clones over 8 leaves within 30 um sized on the tree stage's global route; 688 + 328 hold buffers; stopped: two clock nets over 85 ps at SS),not recorded,not recorded,not recorded,0,not routed,not recorded,not recorded
hold-3 trial R9,global_route (R8 with buffers copied too; 668 + 406 hold buffers; 44168 cells),76.5,0.0,-2.1,0,not routed,12376 (design area),53
release-1.1 sign-off,signoff (release-1.1 final database; 406 + 6 hold buffers at global route and ECO),74.9,0.0,5.3,0,0 router markers; DRC passed on 50 of 247 windows,6633,52.6
speed-1 release 1.1 at 1.2 GHz,signoff (release-1.1 final database at 833 ps; 16 endpoints failing; hold as at 1.0 GHz),-92.1,-384.9,5.3,0,0 router markers,6633,52.6
speed-1 trial A0,global_route (release 1.1 flow at 833 ps; 4 hold buffers at global route; tree skew 84.7 / 55.4 ps),-4.8,-4.8,5.5,0,not routed,12353 (design area),53
speed-1 trials A and B,global_route (SRAM clocks 15 ps early; B with the SRAM pairs swapped; stopped: clock nets over 85 ps at SS),not recorded,not recorded,not recorded,0,not routed,not recorded,not recorded
speed-1 trials C and D,clock tree (pin access before each tree route; stopped with EST-0026 unchanged),not recorded,not recorded,not recorded,not recorded,not routed,not recorded,not recorded
speed-1 trial E,global_route (A with incremental tree routes; 1 hold buffer at global route; tree skew 78.9 / 49.6 ps),-1.0,-2.9,9.3,0,not routed,12368 (design area),53
speed-1 trial F,global_route (E with the SRAM pairs swapped; stopped: clock nets of 93 to 134 ps at SS),not recorded,not recorded,not recorded,0,not routed,not recorded,not recorded
release-1.2 global route,global_route (commit 340acf8 at 1.2 GHz; 655 hold buffers at the tree stage and 1 at global route; tree skew 78.9 / 49.6 ps),-1.0,-2.9,9.3,0,not routed,12368 (design area),53
release-1.2 sign-off 1.0 GHz,signoff (release-1.2 final database; 1 + 3 hold buffers at global route and ECO),168.7,0.0,5.3,0,0 router markers; DRC passed on 50 of 247 windows,6625,52.6
release-1.2 sign-off 1.2 GHz,signoff (release-1.2 final database; the same layout),1.7,0.0,5.3,0,0 router markers; DRC passed on 50 of 247 windows,6625,52.6
signoff-2 sign-off 1.0 GHz,signoff (commit b4b5294 from an empty build folder; the release 1.2 layout again),168.7,0.0,5.3,0,0 router markers; DRC passed on 50 of 247 windows,6625,52.6
signoff-2 sign-off 1.2 GHz,signoff (the same layout),1.7,0.0,5.3,0,0 router markers; DRC passed on 50 of 247 windows,6625,52.6
