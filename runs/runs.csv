run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit,note
trial_entry_state,placed,61.0,0,,,,8388,uncommitted,entry state and rename map alone at 256 entries; count loop met
entries_192,placed,30.6,0,,,,17074,uncommitted,ENTRIES 192; 79427 placed instances
entries_194,placed,35.3,0,,,,17225,uncommitted,ENTRIES 194; 80847 placed instances
entries_196,placed,33.1,0,,,,17272,uncommitted,ENTRIES 196; 80761 placed instances
entries_224,placed,30.3,0,,,,18075,uncommitted,ENTRIES 224; 89517 placed instances
entries_256,placed,29.8,0,,,,19007,uncommitted,ENTRIES 256; 96897 placed instances
place_192,placed,35.5,0,-10.7,,,17097,7233920+wip,ENTRIES 192; density 0.60; 79093 placed instances; check PASS; early sign-off PARTIAL
route_192_density060,groute,23.6,0,10.0,1695 nets over the west cut,,,7233920+wip,global route failed at the port-0/checkpoint wall; west logic spilled east
route_192_fence,cts,-69.0,-5069,-284.2,10471 nets over the fence,,,7233920+wip,west fence pushed clock buffers out; dropped
route_192_density072,droute,2.7,0,10.8,0,2675,,7233920+wip,global route passes; detailed route 2675 violations at macro pins of ports 3-5
route_192_pin_phase,final,8.7,0,7.2,0,109,,b3a11e4+wip,dev build; macro pin columns halfway between M5 tracks; M6 straps at 10.8 um; 108 of 109 violations were macro-to-macro obstruction spacing
route_192_main,final,17.9,0,4.0,0,73,17071,15ed27f+wip,main build; 0.04 um gap between abutting columns; M6 adjustment 0.40; extracted SS and FF
route_192_no_m6,final,30.1,0,9.5,0,1,17071,1fe1cc8+wip,no M6 straps; one violation between the stacked checkpoint macros
route_192_final,final,6.0,0,9.8,0,0,17071,774580e+wip,checkpoint gap 0.2 um; macro leaf slew held; 0 router violations; GDS written
route_192_slew_repair,final,28.5,0,9.2,0,0,,774580e+wip,dev build with slew repair after global route; 0 router violations in one call; no electrical violations
route_192_margin40,final,52.7,0,9.5,0,145,,774580e+wip,setup margin 40 ps at placement, tree and global route; router left 145 violations in the west region
route_192_margin40_routability,final,47.9,0,3.9,0,0,,b582762+wip,routability-driven global placement; 0 router violations in one call
trial_entry_state_192,placed,72.8,0,,,,6473,e35bc59+wip,trial top from flow/trial_top.v at ENTRIES 192; count loop met; same from a clean build folder
route_192_ungated_ports,final,-10.2,-22.9,10.9,0,0,17070,e35bc59+wip,macro feeds ungated only; port buffers; hold margin 16; GR setup repair taken back for hold; 80995 placed instances
route_192_hold_first,final,45.1,0,14.2,0,0,17070,e35bc59+wip,hold then setup then hold repair after global route
route_192_grid_vias,final,52.3,0,14.1,0,0,17070,e35bc59+wip,M5-M8 via stacks of 7 rows; 81408 placed instances; route-check PASS; equivalence PASS; sign-off slack and electrical PASS
route_check_fail,final,,,,,1917,,e35bc59+wip,route check on a broken copy of the 18:08 final database and SDC: 12 misses; runs/route_check_fail.rst
gate_balance_trial,final,45.3,0,14.9,0,0,17070,0502a0d+wip,dev build: clock gates re-fed or delayed to the ungated mean at the tree stage; extracted span 41.6 ps against 40.3; left out; runs/clock_skew.rst
check_floorplan_fail_2,placed,,,,,,,0502a0d+wip,check_floorplan on damaged copies of the main placed database: each check fails once; runs/check_floorplan_fail.rst
full2_signoff,signoff,57.6,0,14.0,0,0,17070,3277f83,whole sign-off: FAIL on ir only (3.34% VDD, 3.24% VSS); 27 checks passed; runs/signoff_full2.rst
ir_fix_dev,signoff,55.1,0,14.4,0,0,17070,898728d,denser M5 over the macros and a centred feed array; sign-off power/ir/drc only: ir 2.03% VDD 2.28% VSS PASS; drc PASS; router timing; runs/ir_drop.rst
eco_dev,final,55.1,0,14.4,0,0,17070,5791bb8,first clock ECO (late gates one level up) on the landed layout: no gate qualified; spread 50.2 ps unchanged; runs/clock_eco.rst
e_notiming,routed,,,,0,0,,8469bbf+wip,tree built without looking at the data paths: routed spread 46.5 ps before any ECO; left out; runs/clock_eco.rst
rct_dev2,final,31.3,0,3.7,0,0,,8469bbf+wip,the router's own routed-tree repair judged by skew: spread 31.4 ps; hold 3.7 ps; left out; runs/clock_eco.rst
main_clock_eco,final,49.3,0,8.6,0,0,19800,8469bbf,clock ECO to a 24 ps window and hold repair to 8 ps: spread 23.8 ps (from 50.2); 1234 hold buffers; route check PASS; area is final/area.txt (macros included); runs/clock_eco.rst
full3_signoff,signoff,49.4,0,14.2,0,0,,5791bb8,make signoff from a clean checkout in 107 min: FAIL on electrical (scan enable tree slew 350 ps) and the timing audit's time-out; own checks PASS; runs/signoff_full3.rst
main_slew_fix,final,49.4,0,8.6,0,0,,efe133f,clock ECO stage with slew repair (scan_en free): route check PASS incl. the new slew check; spread 23.8 ps; equivalence and scan shift PASS
full5_signoff,signoff,43.2,0,7.8,0,0,,efe133f,whole sign-off: SIGNOFF PASS (28 passed); clock skew 21.5 ps; ir 2.03% VDD 2.28% VSS; power 275.1 mW; 86882 placed cells; runs/signoff_full5.rst
hold_census,final,49.4,0,8.6,0,0,,efe133f,hold buffers by class and stage on the signed-off layout: 9877 (port registers 5326; scan-in 2773; macro inputs 1372; other 406); runs/hold_census.rst
hold_margin8,final,33.9,0,8.2,0,0,,uncommitted,hold margin 8 ps before routing: 9461 hold buffers (-416); 86363 cells; clock ECO spread 31.8 ps against its 24 ps window; dropped; runs/hold_census.rst
eco_dev,eco,31.8,0,24.7,0,0,,8030900,revision B ECO on the efe133f base: 70 instances added and 0 moved; result_limit slack at SS +31.8 ps at worst; equivalence with the patched RTL and scan shift PASS; frozen and goals PASS (eco_instances 70)
full6_signoff,signoff,43.2,0,7.8,0,0,,8030900,make signoff from a clean checkout (both revisions in 197 min): srn SIGNOFF PASS (28 passed); own checks PASS; layout equal to efe133f's; runs/signoff_full6.rst
full6_signoff_eco,signoff,39.9,0,7.8,0,0,,8030900,same make signoff: srn_eco SIGNOFF PASS (29 passed incl. frozen); eco_instances 70; own checks PASS incl. macros and grid against the base; runs/signoff_full6.rst
rel10_release,signoff,43.2,0,7.8,0,0,,117fbbf,release 1.0: signoff --release on srn from a clean clone (100 min): SIGNOFF PASS (29 passed incl. record); every figure equal to full6's; runs/release_1_0.rst
rel10_release_eco,signoff,39.9,0,7.8,0,0,,117fbbf,release 1.0: signoff --release on srn_eco from the same clone (93 min): SIGNOFF PASS (30 passed incl. frozen and record); eco_instances 70; runs/release_1_0.rst
est_err,analysis,,,,,,,6a70e6d,hold slack at every end of release 1.0's droute database by the tree stage's estimate (M5 clock wires) and the global-route estimate against extraction: p99 optimism at FF 20.8 and 4.8 ps (macros 37.7 and 9.4); runs/hold_census.rst
port_skew,analysis,,,,,,,6a70e6d,the flow's port-register measure on release 1.0: 50.5 ps on the tree stage's estimate; 12.4 ps on the routed and extracted layout where sign-off read 11.4; runs/hold_census.rst
hold_hb,cts,-10.1,,16.0,,,,uncommitted,tree stage alone: hold repair to 16 ps added 6099 buffers; 4190 with the kit's delay cells freed; runs/hold_census.rst
tree25,cts,,,,,,,uncommitted,macros clocked 25 ps ahead of the registers by feeds up to four levels up: mean register arrival 322 to 382 ps at SS; with two and three levels and 20 ps 327 and 340 ps; dropped; runs/hold_census.rst
hold_m13_nobal,final,47.7,0,8.4,0,0,,uncommitted,delay cells behind the input ports and hold repair at global route (13 ps) and the clock ECO (8 ps): 7716 hold cells; runs/hold_census.rst
hold_m13,final,54.0,0,11.2,0,0,,uncommitted,the same with the clock balanced at global route before hold repair: 7368 hold cells; the clock ECO found no edit to make; runs/hold_census.rst
hold_m8,final,51.3,0,10.3,0,0,,uncommitted,global-route hold margin 8 ps: 6915 hold cells (1544 of them in the clock ECO); runs/hold_census.rst
hold_refresh,droute,,,,0,18,,uncommitted,routes closed and reopened in each pass of the port delay step: 18 router violations at macro pins; dropped; runs/hold_census.rst
hold_hook,final,62.0,0,7.9,0,0,19239,uncommitted,hold repair pads only the ends that miss (the hook): 2510 hold cells; sign-off slack and lvs PASS; electrical FAIL on 34 delay cells over the slew limit (0.389 ns against 0.32); runs/hold_census.rst
hold11_dev,final,55.0,0,8.1,0,0,,uncommitted,scan chains in clock-leaf order; 23 router violations at attribute-macro pins mended by 7 macro pin buffers; 2018 hold cells; route check FAIL: 9 inputs whose hold cell sat between the port and its buffer
hold11,final,47.8,0,8.1,0,0,19091,77c5f21,port nets dont_touch: 1961 hold cells (input ports 1613 incl. 1372 delay cells and drivers; scan-in 128; macros 213); route check PASS in both modes (SS setup 49.2 ps; FF hold 6.9 ps); global route's first pass left 2336 tracks of overflow (release 1.0: 2184) and detailed routing 0 violations; runs/hold_census.rst
views_sdc,views,,,,,,,9a1fdd8,hand-off SDC of both modes read in a fresh OpenSTA session: func and shift PASS on hold11_dev's layout; shift failed on release 1.0's constraints (14809 unconstrained endpoints behind the clock gates); runs/views_sdc.rst
ci11,ci,,,,,,,4fc280e,CI dry run (.ci/run) from a clean clone beside the sign-off: PASS in 40 min
views_full7,views,,,,,,,4fc280e,make views-all on full7's layouts in 9 min: both modes' hand-off SDC read cleanly for both revisions; LEF equal between revisions; data-port arcs within 1.6 ps at SS
full7_signoff,signoff,44.3,0,6.7,0,0,,4fc280e,make signoff from a clean clone (both revisions in 193 min): srn SIGNOFF PASS (28 passed); own checks PASS; 78899 placed cells; 1961 hold cells; runs/signoff_full7.rst
full7_signoff_eco,signoff,44.1,0,6.7,0,0,,4fc280e,same make signoff: srn_eco SIGNOFF PASS (29 passed incl. frozen); eco_instances 70; own checks PASS incl. macros and grid against the base; runs/signoff_full7.rst
rel11_release,signoff,44.3,0,6.7,0,0,,58a234b,release 1.1: signoff --release on srn from a clean clone (72 min): SIGNOFF PASS (29 passed incl. record); every figure equal to full7's; runs/release_1_1.rst
rel11_release_eco,signoff,44.1,0,6.7,0,0,,58a234b,release 1.1: signoff --release on srn_eco from the same clone (72 min): SIGNOFF PASS (30 passed incl. frozen and record); eco_instances 70; runs/release_1_1.rst
ci12,ci,,,,,,,d08a098,CI dry run (.ci/run) from a clean clone of the release 1.1 record commit: PASS in 32 min
spare1,final,55.4,0,8.0,,0,,786a604,working build with the spare-cell stage: 49 groups and 1323 spare cells (1.69%); flow's own extraction; clock ECO hold in two rounds (5.4 then 8.0 ps); runs/spare_cells.rst
spare1_eco_b,final,,,,,0,,786a604,revision B by its unchanged ECO script on spare1's base: 70 added 0 moved; result_limit worst +51.4 ps at SS (port 2)
spare1_trial,final,54.1,,26.6,,0,,786a604,spare1 base (flops on tied clock gates): revision B's change made again from port spares alone: 105 spares; no cell changed; frozen PASS (base_layers and clock_tree 0 changes); nets_rerouted 306; runs/spare_trial.rst
spare1_b1,final,163.5,,97.2,,0,,786a604,revision B1 by metal-only ECO: 16 spares; no cell changed; frozen PASS; nets_rerouted 37; proved equal to the patched RTL in 54 s; slacks through the new logic; runs/eco_revision_b1.rst
dry1,signoff,,,,,,,786a604,three whole sign-offs side by side at four jobs: revision B1's was killed by the kernel for want of memory; the others stopped by hand after structure placement crossings equiv lvs grid passed
full8,signoff,,,,,,,d0a961c,make signoff from a clean clone on spare1's layouts (base and B1 side by side): stopped after 21 checks passed on both, since the views' SDC read-back found 49 scan endpoints unconstrained behind the spare clock gates
spare2,final,42.5,0,8.0,,0,,uncommitted,spare flops on leaf buffers of their own: ungated arrivals spread 72.4 ps after the clock ECO; dropped
spare3,final,53.7,0,8.0,,0,,4a2b2a5,spare flops on ungated register leaves, no clock gates: spread 23.7 ps; views' SDC reads cleanly; runs/spare_cells.rst
spare3_trial,final,37.8,,26.5,,0,,4a2b2a5,revision B's change from port spares alone: 119 spares; no cell changed; frozen PASS (base_layers and clock_tree 0 changes); nets_rerouted 321; runs/spare_trial.rst
spare3_b1,final,147.3,,84.5,,0,,4a2b2a5,revision B1 by metal-only ECO: 16 spares; no cell changed; 36 nets routed again; runs/eco_revision_b1.rst
ci13,ci,,,,,,,4a2b2a5,CI dry run (.ci/run) from a clean clone with spares and revision B1: PASS in 42 min beside sign-off run full9
margin12,clock_eco,,,,,34,,uncommitted,clock ECO hold margin 12 ps for every end on spare3: 1029 hold buffers (320 at 8 ps) and 34 router violations; extraction stopped; dropped
full9_signoff,signoff,61.0,0,3.8,0,0,,4a2b2a5,make signoff from a clean clone (three revisions in 186 min): srn SIGNOFF PASS (28 passed); own checks PASS; 78862 placed cells and 1323 spares; hold at FF under the 6 ps margin; runs/signoff_full9.rst
full9_signoff_eco,signoff,48.8,0,2.2,0,0,,4a2b2a5,same make signoff: srn_eco SIGNOFF PASS (29 passed incl. frozen); eco_instances 70; nets_rerouted 277; own checks PASS
full9_signoff_b1,signoff,48.8,0,4.6,0,0,,4a2b2a5,same make signoff: srn_b1 SIGNOFF PASS (29 passed incl. frozen); cell_changes 0; 16 spares; nets_rerouted 36; own checks PASS
t1_srn,signoff_timing,59.8,0,6.1,,,,29e6117,sign-off timing checks only on the base after the clock ECO's input hold allowance of 6 ps (940 hold buffers): hold at FF +6.09 ps; runs/hold_inputs.rst
t1_srn_eco,signoff_timing,48.8,0,6.1,,,,29e6117,same on revision B: hold at FF +6.1 ps; runs/hold_inputs.rst
t1_srn_b1,signoff_timing,48.8,0,6.1,,,,29e6117,same on revision B1: hold at FF +6.1 ps; runs/hold_inputs.rst
full10,signoff,59.8,0,6.1,0,0,,29e6117,make signoff from a clean clone (73 min): SIGNOFF PASS on srn srn_eco srn_b1; hold at FF +6.09/+6.10/+6.10; project route check failed on all three (sq_load_entry[28] without its own buffer); fixed in ef63355; runs/hold_inputs.rst
full11_signoff,signoff,59.7,0,6.1,0,0,,2795a34,make signoff from a clean clone: srn SIGNOFF PASS (28 passed); own checks PASS incl. route check; 80806 placed cells with 1323 spares; hold at FF +6.087 ps; runs/signoff_full11.rst
full11_signoff_b1,signoff,48.8,0,6.1,0,0,,2795a34,same make signoff: srn_b1 SIGNOFF PASS (29 passed incl. frozen); cell_changes 0; nets_rerouted 36; hold at FF +6.107 ps; own checks PASS
full11_signoff_eco,signoff,48.8,0,6.1,0,0,,2795a34,same make signoff (171 min for all three): srn_eco SIGNOFF PASS (29 passed incl. frozen); eco_instances 70; nets_rerouted 277; hold at FF +6.097 ps; own checks PASS; runs/signoff_full11.rst
rel12_srn,release,59.7,0,6.1,0,0,,8340e55,signoff --release on srn: SIGNOFF PASS (29 passed); record 20 of 20 within tolerance; figures equal full11's; 68 min; runs/release_1_2.rst
rel12_srn_b1,release,48.8,0,6.1,0,0,,8340e55,signoff --release on srn_b1: SIGNOFF PASS (30 passed incl. frozen); cell_changes 0; 73 min; runs/release_1_2.rst
rel12_srn_eco,release,48.8,0,6.1,0,0,,8340e55,signoff --release on srn_eco: SIGNOFF PASS (30 passed incl. frozen); eco_instances 70; 77 min; runs/release_1_2.rst
ci14,ci,,,,,,,8340e55,.ci/run from a clean clone with an empty HOME on 15 cores: exit 0 in 42 min, beside revision B's release run for its first 12 min
ready1,final,45.9,0,8.1,,0,,uncommitted,working build of the RTL of f230bda with the ready registers on the pin stage; flow's own extraction; revision B1's ECO stopped on an inverter of s_n shared by the checks and the S bit; floorplan check 40 misses (22 entry-state spare groups placed, 24 in its table); both fixed in 2504328
ready1_timing,timing,51.6,0,5.8,,,,2504328,signoff --only timing on ready1's base and revision B: all timing checks PASS; hold at FF +5.8 ps on both at port 5's attribute macro wdata_in[2] (flow +8.3); setup SS +51.6 and +34.2 ps; runs/hold_macros.rst
ready2_timing,timing,49.1,0,6.71,,,,686800b,clock ECO with 3 ps more hold uncertainty at the macro clock pins: 672 buffers (637); signoff --only slack: hold at FF +6.71 (base) and +6.72 (B); setup SS +49.1 and +34.2 ps; runs/hold_macros.rst
full12,signoff,,,,,,,2504328,make signoff from a clean clone started 05:55 and stopped at 06:12 in its sign-off runs once ready1's timing showed hold at FF under the plan's 6 ps; no verdict
full13,signoff,,,,,,,686800b,make signoff THREADS=8 from a clean clone started 06:13: srn SIGNOFF PASS (28) and srn_b1 SIGNOFF PASS (29) with their project checks by 06:58; cut off during srn_eco's sign-off when the machine was shut down at about 07:27; build folder and reports lost; run again as full14
ci15,ci,,,,,,,686800b,.ci/run from a clean clone with an empty HOME on 15 cores: exit 0 in 23 min beside run full13's sign-off of the base and revision B1
views13,views,,,,,,,686800b,make views-all THREADS=8 on layouts byte-equal to run full13's: GDS LEF Liberty netlist SPEF per corner and SDC of the three revisions in 3 min; six SDC read-backs clean; LEF equal across revisions (die 392.31 x 81)
full14_signoff_base,signoff,49.1,0,6.71,0,0,,686800b,make signoff THREADS=8 from a clean clone on a new machine: srn SIGNOFF PASS (28 passed); placed 80978 incl. 1269 spares; hold at FF +6.711 ps; own checks PASS; runs/signoff_full14.rst
full14_signoff_b1,signoff,34.2,0,6.72,0,0,,686800b,same make signoff: srn_b1 SIGNOFF PASS (29 passed incl. frozen); cell_changes 0; 15 spares taken; nets_rerouted 36; hold at FF +6.718 ps; own checks PASS
full14_signoff_eco,signoff,34.2,0,6.72,0,0,,686800b,same make signoff (81 min for all three): srn_eco SIGNOFF PASS (29 passed incl. frozen); eco_instances 70; nets_rerouted 270; hold at FF +6.718 ps; own checks PASS; runs/signoff_full14.rst
views14,views,,,,,,,686800b,make final eco eco-b1 then make views-all THREADS=8 in the main checkout: final databases byte-equal to run full14's; GDS LEF Liberty netlist SPEF per corner and SDC of the three revisions in 3 min; six SDC read-backs clean; LEF equal across revisions (die 392.31 x 81); picture doc/layout.png of this base
ci16,ci,,,,,,,13ebf42,.ci/run from a clean clone with an empty HOME on 15 cores: exit 0 in 19 min, alone on the machine
