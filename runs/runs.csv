stage,level,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,decided
routed,exu_thread,-9.9,-127.7,17.6,3,0,2520.9,15751,first thread layout; sram rails cut off and sram clock pins on leaf nets (exu_thread_signoff_first.rst)
signoff,exu_thread,-8.7,,9.5,,0,2520.9,15751,first whole sign-off: grid; macros; port buffers; clock slew 81 ps at TT; setup
global route,exu_top,,,,109636,,,,repair_design at global route added 16766 buffers against crosstalk over the partitions; taken out of the route stage
global route,exu_top,,,,2024 nets over 1766 tracks,,,,channel under u_thread1 short of tracks at the flat 0.5 to 0.2 layer adjustments; the top keeps more of each layer
detailed route,exu_top,,,,115,,,,2138 partition pins off the tracks after place_macro -exact; partitions now snap to tracks
placed,exu_thread,-19.0,-763.2,,,,,13466,every port buffered
cts,exu_thread,-18.2,-1703.8,12.0,,,,,sram clock buffers beside the leaves; 45 ps slew aim
global route,exu_thread,-19.4,-3524.2,12.0,21,,,,
routed,exu_thread,-14.0,-795.9,24.9,0,0,2542.9,16339,second thread layout (extracted; flow constraints)
routed,exu_exec,50.6,0.0,28.6,0,0,2078.9,13741,
signoff,exu_thread,-7.8,,9.2,,0,2542.9,16339,second whole sign-off: sram column still an island of each rail; setup behind the event inputs (exu_thread_signoff_second.rst)
signoff,exu_thread,-4.4,,10.1,,0,2574.7,,third whole sign-off: IR drop 177% at the srams fed by one thin M5 strap from the column ends (exu_thread_signoff_third.rst)
signoff,exu_thread,12.4,,10.5,0,0,2589.2,16644,fourth whole sign-off: every layout check passes; IR drop 0.58%; mutants and the AXI gate-level test fail
routed,exu_exec,51.4,0.0,25.3,0,0,2075.6,13718,flow's own timing after the thread's grid change
routed,exu_top,41.6,0.0,30.7,0,0,2486.7,17005,routed on the fourth thread and its views; top logic at 17% of the area outside the partitions
signoff,exu_exec,65.5,,6.9,0,0,2075.6,13718,first whole sign-off: every layout check passes; IR drop 0.21%; the random bench test fails on RTL and netlists (exu_exec_signoff_first.rst)
signoff,exu_top,74.8,,10.8,0,7707,2486.7,17005,first whole sign-off: south threads misplaced in the GDS (relative LEF paths); 60 slew misses into partitions; IR drop 4.76% (exu_top_signoff_first.rst)
lvs,exu_top,,,,,,,,GDS written with absolute LEF paths: mirrored threads in place; lvs passes 7 of 7 (drc not rerun)
routed,exu_thread,7.1,0.0,29.6,27,0,,,fixed outline; plain OpenROAD tree and wire check without the tool hooks (exu_thread_signoff_fifth.rst)
routed,exu_thread,15.2,0.0,27.7,14,0,2605.2,16693,fixed outline 68.904 x 71.550 um on the frozen RTL; tree aims and wire check through the tool hooks
signoff,exu_thread,15.7,,7.9,,0,2605.2,16693,fifth whole sign-off: SIGNOFF PASS (exu_thread_signoff_fifth.rst)
routed,exu_exec,51.4,0.0,25.3,1,0,2075.6,13718,fixed outline 46.926 x 71.550 um; same layout as before
routed,exu_top,8.7,0.0,33.7,38,0,2633.0,17631,eco buffers the 9 nets over 290 ps (23 buffers); M6 and M7 straps clear of partition edges; M6 pairs in the margins; both M9 straps over each sram column (exu_top_signoff_second.rst)
signoff,exu_exec,65.4,,6.9,,0,2075.6,13718,second whole sign-off: SIGNOFF PASS (exu_exec_signoff_second.rst)
signoff,exu_top,46.5,,10.8,,0,2633.0,17631,second whole sign-off: only ir fails (VDD 3.63%, VSS 13.84% with the VSS bumps off the M8 straps) (exu_top_signoff_second.rst)
ir,exu_top,,,,,,,,bumps moved onto the M8 crossings: VDD 3.47%, VSS 4.37% on the same layout (--only power,ir)
signoff,exu_thread,15.7,,7.9,,0,2605.2,16693,sixth whole sign-off: SIGNOFF PASS with the SRAM view without power; 12.68 mW (exu_thread_signoff_sixth.rst)
ir,exu_top,,,,,,,,third grid attempt: SRAM view without power; M8 and M9 at 2.0 um straps and 1.0 um spacing; bumps on a 50 um array with 16 um pads; M6 at 5.44 um: VDD 0.75% VSS 0.88% (exu_top_grid.rst)
routed,exu_top,33.3,0.0,11.5,254,0,,,third grid attempt routed with no router marker; no failed via (exu_top_grid.rst)
signoff,exu_thread,15.7,,7.9,,0,2605.2,16693,make signoff from a clean clone of 9c1238b: SIGNOFF PASS (release_1_0.rst)
signoff,exu_exec,65.4,,6.9,,0,2075.6,13718,make signoff from a clean clone of 9c1238b: SIGNOFF PASS with the stand-alone bench (release_1_0.rst)
signoff,exu_top,66.3,,11.2,,0,2486.4,17114,make signoff from a clean clone of 9c1238b: SIGNOFF PASS; IR 0.88%; own checks pass (release_1_0.rst)
signoff,exu_thread,15.7,,7.9,,0,2605.2,16693,make signoff from a clean clone of dede0e3 and release run: SIGNOFF PASS (release_1_0.rst)
signoff,exu_exec,65.4,,6.9,,0,2075.6,13718,make signoff from a clean clone of dede0e3 and release run: SIGNOFF PASS (release_1_0.rst)
signoff,exu_top,66.3,,11.2,,0,2486.4,17114,make signoff from a clean clone of dede0e3 and release run: SIGNOFF PASS; own checks pass (release_1_0.rst)
global_route,exu_top,,,,107,,,,channels at 20% in global placement: logic leaves the channels; 2400 more repair buffers (release_1_1.rst)
global_route,exu_top,,,,5838,,,,crossbar gates confined to a region in the channel: dropped (release_1_1.rst)
global_route,exu_top,,,,15,,,,M7 reserve 0 and every second M5 strap pair in the channel off the rails (release_1_1.rst)
global_route,exu_top,,,,3,,,,M2 reserve 0.15 and M4 0.05: what remains sits at the kept strap columns (release_1_1.rst)
place,exu_top,,,,,,,,every fourth M5 strap pair off the rails: rail pieces in the channel cut off from the grid; dropped (release_1_1.rst)
global_route,exu_top,,,,0,,,,channels at 15%; M4 reserve 0; M5 and M6 0.05; M2 and M3 0.1: no overflow (release_1_1.rst)
eco,exu_top,65.5,0.0,18.7,0,0,,20952,the same top flow without spares to the eco stage; router's own figures (release_1_1.rst)
signoff,exu_thread,15.7,,7.4,,0,2635.6,16933,make signoff from a clean clone of cd8dcae with 192 spare cells: SIGNOFF PASS (release_1_1.rst)
signoff,exu_exec,66.9,,9.0,,0,2094.3,14022,make signoff from a clean clone of cd8dcae with 160 spare cells: SIGNOFF PASS (release_1_1.rst)
signoff,exu_top,54.2,,10.7,0,0,2881.4,20375,make signoff from a clean clone of cd8dcae: SIGNOFF PASS; first global route without overflow; 176 spare cells; own checks and hand-off pass (release_1_1.rst)
global_route,exu_top,,,,0,,,,route stage after its hold repair; counted by make route-overflow on global_route.odb (release_1_2.rst)
global_route,exu_thread,,,,7,,,,route stage after its hold repair; M2 4 and M4 3; counted by make route-overflow-exu_thread (release_1_2.rst)
eco,exu_top_eco,,,,0,0,,20375,counter clear change in metal on 31 spare cells; 68 nets rerouted; incremental global route without overflow (release_1_2.rst)
signoff,exu_thread,15.7,,7.4,,0,2635.6,16933,make signoff from a clean clone of 0445d87: SIGNOFF PASS; layout as release 1.1 (release_1_2.rst)
signoff,exu_exec,66.9,,9.0,,0,2094.3,14022,make signoff from a clean clone of 0445d87: SIGNOFF PASS; layout as release 1.1 (release_1_2.rst)
signoff,exu_top,54.2,,10.7,0,0,2881.4,20375,make signoff from a clean clone of 0445d87: SIGNOFF PASS; the 1.1 top (release_1_2.rst)
signoff,exu_top_eco,54.2,,10.7,0,0,2881.4,20375,make signoff from a clean clone of 0445d87: SIGNOFF PASS; frozen 0 cells added removed resized or moved; XOR V1 to M5 only (release_1_2.rst)
finish,exu_thread,1.3,0.0,22.5,1,,3065.0,,clock gates in the RTL at normal effort: the gated tree spread the issue loop's clocks; router's finish figures (release_1_3.rst)
finish,exu_thread,21.5,0.0,25.4,8,,3080.0,,the same at high effort: +20 ps on the grant paths (release_1_3.rst)
global_route,exu_thread,14.5,,,0,,,,high effort with M2 0.4 M4 0.15 M5 0.1: route-stage overflow 0 by make route-overflow-exu_thread (release_1_3.rst)
finish,exu_exec,47.2,0.0,27.9,,,2168.0,,clock gates at normal effort and setup margin 20: output paths count from a later tree (release_1_3.rst)
finish,exu_exec,75.1,0.0,28.6,,,2199.0,,high effort and setup margin 80 (release_1_3.rst)
gatesim,exu_thread,,,,,,,,final netlist failed the workload and was not equivalent: an sram clock hung on a leaf behind the slot-b data gate; leaves are taken from ungated nets now (release_1_3.rst)
finish,exu_top,9.4,0.0,32.7,,,2948.6,20409,gated RTL with the 1.2 top flow at high effort: 2068 hold buffers (release_1_3.rst)
finish,exu_top,53.0,0.0,18.2,,,2842.0,19149,input credit in the flow constraints and route-stage hold repair of missed ends only (release_1_3.rst)
finish,exu_top,55.8,0.0,20.9,0,,2708.7,17522,and M6 M7 wire values for estimates: long-net repeaters 1685 to 522 (release_1_3.rst)
finish,exu_top,75.1,0.0,24.0,5,,2696.4,18747,and area_per_period 0.6: overflow 5 and 336 route-stage hold buffers; not taken (release_1_3.rst)
finish,exu_top,53.1,0.0,15.9,,,2761.0,19030,spend_slack with missed-only hold at the tree stage instead: not taken (release_1_3.rst)
signoff,exu_thread,25.5,,11.9,0,0,2664.6,17187,make signoff from a clean clone of ff7919c: SIGNOFF PASS; clock gates; 11.94 mW (release_1_3.rst)
signoff,exu_exec,77.2,,10.0,,0,2191.6,14736,make signoff from a clean clone of ff7919c: SIGNOFF PASS; clock gates; 4.43 mW (release_1_3.rst)
signoff,exu_top,77.8,,6.3,0,0,2776.6,18151,make signoff of the same build at 109877b: SIGNOFF OPEN on the cell_area_um2 goal; cluster 59.2 mW; hold in shift mode (release_1_3.rst)
flat,exu_top,5717.4,,-11.9,,,,,flat timing shift mode FF: the top input budget referred to the flat mean arrival; failed (release_1_3.rst)
flat,exu_top,77.0,,7.0,,,,,flat timing with the top constraints as the hand-off resolves them: all five runs pass (release_1_3.rst)
routed,exu_top,204.8,,14.0,110,0,2774.2,18742,trial: s_axi_aresetn taken in on axi_clk with the release 1.3 floorplan; eco stage with the shift scene (release_1_4.rst)
routed,exu_top,136.3,,14.1,9,0,2461.4,16325,trial: vertical channels 11.88 um; channels at 25% and crossings at 15%; placement keeps no early repair; clock nets on M5-M7 (release_1_4.rst)
signoff,exu_top,,,,9,0,2461.4,16325,first clean make signoff of 78d1b4e: structure check failed on a second driver of scan_out[10] and scan_out[11] (release_1_4.rst)
routed,exu_top,,,,68,,,,second clean make signoff of 0eac005: the top's first global route failed at the west channel crossing (release_1_4.rst)
signoff,exu_top,208.5,,12.5,1,0,2443.7,16307,third clean make signoff of c3c15c9: SIGNOFF PASS at every level; top hold +12.5 ps func FF under the 13.5 of release 1.3 (release_1_4.rst)
signoff,exu_top,208.5,,14.1,1,0,2468.0,16630,make signoff of dc0fd92: SIGNOFF PASS at every level; every own check passes; cluster 58.5 mW (release_1_4.rst)
flat,exu_top,128.4,,14.0,,,,,flat timing in make signoff of dc0fd92: both modes at SS/TT/FF pass (release_1_4.rst)
timing,exu_thread,-21.9,,11.9,,,,,release 1.4 layout timed at 1.111 ns with the old shares: writeback rel_rd into cand_valid; grant -6.5 (release_1_5.rst)
timing,exu_exec,-3.0,,10.0,,,,,release 1.4 layout timed at 1.111 ns: pipe 0 op_q to result_q; top min_period on u_exec/clk -12.0 (release_1_5.rst)
timing,exu_top,69.5,,14.1,,,,,release 1.4 layout timed at 1.111 ns: top registers retired[64] to retired[95] (release_1_5.rst)
timing,exu_thread,28.5,,13.1,,,,,first 900 MHz thread layout with the new shares; 800 MHz +59.1 (release_1_5.rst)
timing,exu_exec,71.9,,6.6,,,,,first 900 MHz exec layout: eco hold repair held back by its 80 ps setup aim (release_1_5.rst)
timing,exu_exec,53.6,,13.2,,,,,exec eco setup margin 30 ps: 800 MHz +84.2 (release_1_5.rst)
routed,exu_top,,,,,,,,900 MHz top with release 1.4 placement: trial global route failed; 2446 nets out of the channel before u_thread1/3 across 2414 tracks (release_1_5.rst)
timing,exu_top,153.0,,15.1,4,,2511.2,16256,repair buffers spread under the channel density limits: first global route and repaired route stage 4 tracks over (release_1_5.rst)
routed,exu_top,,,,4,,,,crossing density 5%: first global route 4 tracks over, moved elsewhere (release_1_5.rst)
routed,exu_top,,,,9,,,,crossing reach 18 um: first global route 9 tracks over (release_1_5.rst)
routed,exu_top,,,,8,,,,channel before u_thread1/3 at 10% density: first global route 8 tracks over; with routability-driven spreading the same (release_1_5.rst)
routed,exu_top,,,,3,,,,no strap via stacks 3 um east of u_thread1: first global route 3, repaired route stage 2 tracks over (release_1_5.rst)
routed,exu_top,,,,,,,,route-stage repair_design for slew: 7580 buffers in 5475 nets; route stage failed (release_1_5.rst)
timing,exu_top,113.3,,14.7,2,,2553.4,,route-stage slew repair of the 70 nets over 261 ps: first global route 2, repaired 0 (release_1_5.rst)
routed,exu_top,,,,2,,,,route-stage slew repair with 100 rounds of the first global route: still 2 tracks over (release_1_5.rst)
routed,exu_top,,,,,,,,route-stage slew repair with M2 reserve 5%: the repair's 366 buffers failed the channel again (release_1_5.rst)
routed,exu_top,,,,0,,,,M2 reserve 5% without the route-stage repair: first global route 0; eco stopped at 68 slew nets over its bound of 50 (release_1_5.rst)
routed,exu_top,,,,1,,,,placement repair with 20% slew margin: first global route 1 track over; eco 40 slew nets (release_1_5.rst)
timing,exu_top,125.1,,15.1,0,,2581.0,,placement repair with 35% slew margin: first global route 0, repaired 0; eco 50 slew nets routed clean (release_1_5.rst)
signoff,exu_top,125.1,,15.1,0,,2581.0,16743,first clean make signoff of both grades (0f2930c): every 800 MHz run passes; the 900 MHz power and ir runs failed on the workload's 1.25 ns period (release_1_5.rst)
signoff,exu_top,125.1,,15.1,0,0,2581.0,16743,make signoff of 5a1829e: SIGNOFF PASS in all six configurations; every own check passes; 59.0 mW at 800 MHz and 62.3 mW at 900 MHz (release_1_5.rst)
flat,exu_top,97.7,,14.0,,,,,flat timing in make signoff of 5a1829e: 900 MHz both modes at SS/TT/FF and 800 MHz func at SS/FF pass (release_1_5.rst)
signoff,exu_top,125.1,,15.1,0,0,2581.0,16743,make signoff of db4d575 (release 1.6): layouts byte-equal to 5a1829e's; SIGNOFF PASS in all six configurations with the partition benches; mutants 30/30 and 20/20 at every level (release_1_6.rst)
flat,exu_top,97.7,,14.0,,,,,flat timing in make signoff of db4d575: every report equal to release 1.5's (release_1_6.rst)
measure,exu_top,125.1,,15.1,0,0,2581.0,16743,hold repair of release 1.6 measured (make hold-measure on db4d575's build): 1883 hold buffers for 1490 ends; 1257 on chain hops that read +10.9 ps on average before padding; aims 12 and 16 ps over the 8 ps uncertainty (release_1_7.rst)
eco,exu_top,,,,,,,,trial T1: extraction rules in every top stage with release 1.6's aims; the trial global route padded 23 ends (339 before) but the eco stage stopped at 60 slew nets
global route,exu_top,,,,GRT-0232,,,,trial T2: repair_design of the whole top at the route stage put in 11486 buffers and global routing stopped; repair restricted to the nets over the aim
eco,exu_top,156.0,,4.2,0,0,,,trial T3: aims 5 and 4 ps; route stage repairs nets over 290 ps; 248 hold buffers (61 at eco) but 21 nets in the slew round
signoff slack,exu_top,159.5,,3.6,2,0,2408.0,,trial T4: route stage's slew aim 200 ps; 259 hold buffers and 3 slew nets but 1258 slew buffers; first global route 2 tracks over; 8 after the route stage's repair
eco,exu_top,138.6,,5.5,3,0,,,trial T5a: placement as release 1.6; route slew aim 250 ps: 302 hold buffers; 12 slew nets
eco,exu_top,140.6,,5.2,3,0,,,trial T5b: route slew aim 220 ps: 301 hold buffers; 6 slew nets; first global route 3 tracks over
global route,exu_top,,,,2,,,,trial V1: T5b with the extraction rules in placement; first global route 2 tracks over
signoff slack,exu_top,151.6,,4.4,0,0,2346.6,,trial V2: aims 5 ps on global routes and at eco: 285 hold buffers (71 at eco); 4 slew nets; route stage 3 tracks over after its repair
eco,exu_top,,,,0,0,,,trial V3: V2 with a second slew repair of placement after spreading: 11 slew nets; no overflow
eco,exu_top,147.8,,5.1,0,0,,,trial V4: no input credit; long nets over 100 um on M4-M7; route slew aim 290 ps: 277 hold buffers; 13 slew nets
signoff slack,exu_top,152.5,,3.2,0,0,2372.6,15836,trial V5: V4 with route slew aim 220 ps: 274 hold buffers (53 at eco); 1 slew net; no overflow in the first global route or after the route stage's repair; taken for release 1.7
measure,exu_thread,28.5,,13.1,0,0,2685.0,17469,hold repair of release 1.7 measured (make hold-measure MEASURE_LEVEL=exu_thread on aa234cc's build): 3239 hold buffers for 2375 ends; 1952 on chain hops at +7.7 ps on average before padding; 707 on registers fed from inputs and 375 on SRAM wdata_in pins at minimum input delays of 0 (release_1_8.rst)
measure,exu_exec,53.6,,13.2,0,0,2190.6,14760,hold repair of release 1.7 measured (make hold-measure MEASURE_LEVEL=exu_exec): 1601 hold buffers for 1113 ends; 820 on chain hops; 777 on registers fed from inputs; the top delivers every partition input class 10.2 to 105.1 ps after the reference register (make port-measure)
eco,exu_thread,28.4,,8.0,0,0,,,trial T1: extraction rules in the partitions' tree route and eco stages; tree stage pads on its trial global route; aims 5 ps on global routes and 8 ps at eco: 1892 hold buffers (480 at eco); exu_exec 1029
eco,exu_thread,25.3,,8.1,0,0,,,trial T2: T1 with the delay cells HB1xp67 to HB4xp67 free to hold repair alone: 1317 hold buffers (1035 HB1xp67); exu_exec 671
eco,exu_thread,31.1,,7.9,0,0,,,trial T3: T2 with the partitions' minimum input delays raised: 1115 hold buffers (462 at eco); exu_exec 443 (224 at eco)
signoff slack,exu_thread,41.7,,4.2,0,0,2438.1,,trial T4: aims 4 ps on global routes and 5 ps at eco: 614 hold buffers (99 at eco); exu_exec 222 (setup +89.3 ps hold +4.3 ps cell area 2075.5 um2); top rebuilt on them 170 hold buffers (setup +146.2 ps hold +4.4 ps); whole runs at 900 MHz failed only sdc (minimum input delays over the configurations' bound of 0; bounds raised) and record; taken for release 1.8 (95fadc2)
eco,exu_exec,84.2,,5.1,0,0,2074.4,13333,trial A1: T4 with power recovery after the tree stage's setup repair in exu_exec: own area fell 116.2 um2 against 116.6 um2 of hold buffers taken out (short by 0.4)
eco,exu_exec,64.4,,5.1,0,0,2060.6,13307,trial A2: T4 with exu_exec's setup aim 60 ps (80 before): setup repair 139 um2 (205); own area fell 130.0 um2 against 116.3 um2 of hold buffers taken out; built clean as 760786b; its top lost 32.6 ps of setup at 800 MHz so the aim went back to 80 ps
signoff,exu_top,258.9,,3.3,0,0,2395.0,,clean build of 760786b (exu_exec's setup aim 60 ps) at 800 MHz: SIGNOFF PASS at every level but the top's setup fell 32.6 ps below release 1.7 (worst path from dc_req_ready into u_exec); stopped and the aim restored to 80 ps (95fadc2)
global route,exu_top,,,,1,,,,trial O1 on release 1.8: the top's M6 reserve 0 (0.05 before): first global route 1 track over as before; 1 track over after the route stage's repair (3 in the release)
global route,exu_top,,,,1,,,,trial O2 on release 1.8: the top's route-stage slew aim 250 ps (220): 875 buffers on 229 nets; first global route 1 track over as before; 1 track over after the route stage's repair
global route,exu_top,,,,3,,,,trial O3 on release 1.8: the top's cells at 20% of the channels' rows (25%): first global route with no overflow; 3 tracks over on M6 after the route stage's repair at the channel's ends; not carried through sign-off
