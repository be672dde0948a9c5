run,date,commit,level,stage reached,WNS ns,TNS ns,hold WNS ns,overflow,DRC count,area um2,cells,note
top_synth_01,2026-12-21,uncommitted,mau_top,synthesis,,,,,,307.5,1890,"partitions as black boxes; 844 flops, 750 of the cells are the inverters behind QN-only flops; area excludes the partitions"
top_sdc_early_01,2026-12-21,uncommitted,mau_top,synthesis (signoff --early),,,,,,,,"sdc 21/21, constrained 12/12, exceptions 3/3 once the configuration gives rst_n, cfg_rst_n, scan ports, driver and load"
top_floorplan_01,2026-12-21,uncommitted,mau_top,placement (partition outlines from 3_pdn abstracts),,,,,,520.5,4105,"outline 604.8 x 302.4 um; width-bound, 24 um bands top and bottom; no partition timing views"
stage_abc_target_01,2026-12-21,uncommitted,mau_stage,placement (scratch),-0.194,-73.549,-0.010,,,7572.3,50137,"four ALUs; ABC at 1000 ps; chain limit lifted in a scratch copy (24 chains then); held-table lookup and forwarding loop 24 to 26 gates"
stage_abc_target_02,2026-12-21,uncommitted,mau_stage,placement (scratch),-0.015,-2.442,-0.010,,,7461.3,48488,"four ALUs; ABC at 700 ps, kept; only the feedthrough and one 2 ps path failed; SLVT 6.4%"
stage_abc_target_03,2026-12-21,uncommitted,mau_stage,placement (scratch),-0.022,-5.054,-0.009,,,7870.8,51357,"four ALUs; three-round restructuring ABC script; SLVT 12.7%; not kept"
stage_place_repair_01,2026-12-21,uncommitted,mau_stage,placement (scratch),-0.029,-7.316,-0.010,,,7934.4,51897,"four ALUs; repair_design -max_wire_length 50 added 3411 buffers (RSZ-0065: below 151 um); not kept"
stage_place_repair_02,2026-12-21,uncommitted,mau_stage,placement (scratch),-0.002,-0.012,-0.010,,,7462.2,48488,"four ALUs; repair_timing -setup after repair_design, kept; 287 Vt swaps; SLVT 7.0%"
partition_place_01,2026-12-21,uncommitted,mau_stage,placement,0.022,0.000,-0.010,,,5498.0,35039,"two ALUs; make abstract-mau_stage; 28 chains of at most 272; hold miss is SRAM wd_in before the tree; signoff --early passes with port entries added"
partition_place_01,2026-12-21,uncommitted,mau_hub,placement,0.017,0.000,0.000,,,7783.8,42764,"make abstract-mau_hub; 41 chains of at most 293; signoff --early passes with port entries added"
partition_place_02,2026-12-21,uncommitted,mau_stage,placement,0.020,0.000,-0.010,,,5473.1,34854,"macros moved onto the M4 tracks (1.104 and 86.256 um); floorplan check passes all but pins (spec lists 134 side bits, RTL has 133); signoff --early passes with port entries added"
partition_place_02,2026-12-21,uncommitted,mau_hub,placement,0.002,0.000,0.001,,,7501.3,41847,"macros moved onto the M4 tracks; worst is the flow-tag hash (14 gates, +1.5 ps); floorplan check passes all but pins; signoff --early passes with port entries added"
partition_groute_01,2026-12-21,uncommitted,mau_stage,clock tree,0.005,0.000,0.010,,,5940.1,38481,"make cts-mau_stage; SRAM clock pins on register leaves, 17 to 33 ps after the flop mean at SS; flop skew 49 ps at SS; port registers within 12.4 ps of the mean; 3098 hold buffers at a 12 ps margin (before the 6 ps change)"
partition_groute_01,2026-12-21,uncommitted,mau_hub,clock tree,0.003,0.000,0.003,,,8591.3,50000,"make cts-mau_hub; 56 delay stages ahead of 53 early clock gates; flop skew 42 ps at SS; port registers within 15.8 ps of the mean; 6775 hold buffers at a 6 ps margin with HB cells"
partition_groute_01,2026-12-21,uncommitted,mau_stage,global route,-0.102,-1.737,0.001,3597,,5940.1,38481,"M5 0.15 and M6 0.1 adjustments, clock NDR off; overflow over the action SRAM (M5 1260, M6 1068); worst is key_select QN slew (SDFHx1, 307 ps) with no repair on routed wires; hold WNS +29 ps SS"
partition_groute_01,2026-12-21,uncommitted,mau_hub,global route,-0.101,-4.240,-0.023,623,,8591.3,50000,"same settings; overflow beside the queue SRAMs' top left corner and the left-edge input band; worst is tag_select QN slew; hold -23 ps SS, -20 ps FF on routed wires, no repair"
top_place_01,2026-12-21,uncommitted,mau_top,placement,0.174,0.000,0.039,,,,,"partition views of 09:46; channels 22 and 26 um; with tree paths at zero -0.032 (hub scan_out); SDC scan groups and 320 ps slew limit fixed; hub view has a 1.68 ns clock tree path"
top_groute_01a,2026-12-21,uncommitted,mau_top,global route,-0.269,,,"M5 30868, M6 3625, M7 14636",,,,"corner channel 18 um, corridor 20 um"
top_groute_01b,2026-12-21,uncommitted,mau_top,global route,0.057,0.000,0.040,0,,,,"corner channel 22 um, corridor 26 um, first run"
top_groute_01c,2026-12-21,uncommitted,mau_top,global route,0.060,0.000,0.040,"M5 10732, M6 5715, M7 11638",,,,"22 and 26 um after hub scan ports moved and redundant port buffers dropped"
top_groute_01d,2026-12-21,uncommitted,mau_top,global route,0.060,0.000,0.040,"M5 10728, M6 5464, M7 11038",,,,"22 and 30 um; no better than 26"
top_place_02,2026-12-21,uncommitted,mau_top,placement,0.034,0.000,0.032,,,466.3,3546,"current abstracts (sideband 133); with the partitions' tree paths at zero -0.047 (in_credit); early sign-off passes"
top_place_02,2026-12-21,uncommitted,mau_top,global route,-0.135,-0.135,0.032,"M5 9541, M6 12478, M7 7282",,466.3,3546,"core reset to S3 detours; repair at global route stopped by GRT-0232"
top_ir_01,2026-12-21,uncommitted,mau_top,placement (drop),,,,,,,,"VDD 2.88% / VSS 2.48% at partition nodes, 0.90% / 1.19% on the top's rows; 245 mW vectorless"
top_place_03,2026-12-21,uncommitted,mau_top,global route,-0.005,-0.005,0.032,"M5 9399, M6 12804, M7 7119",,466.4,3547,"placement repair with 150 ps setup margin: placement +0.153; with the partitions tree paths at zero -0.004 (in_credit)"
partition_groute_02a,2026-12-21,3297c75 (scripts before),mau_stage,global route,-0.435,-15.578,-0.050,3369,,,,"channel 24 um, routability-driven placement, 20 router iterations; no repair (overflow)"
partition_groute_02b,2026-12-21,3297c75 (scripts before),mau_stage,global route,-0.470,-13.327,-0.051,947,,,,"ft_o without output port buffers; overflow left in the channel"
partition_groute_02c,2026-12-21,3297c75 (scripts before),mau_stage,global route,-0.061,-0.111,-0.007,0,,,,"channel 36 um; after repair; worst path ft_i to ft_o through a buffer at the ft_o end"
partition_groute_02d,2026-12-21,3297c75,mau_stage,global route,-0.069,-0.720,-0.007,4,,,,"feedthrough buffers fixed at ft_i; after repair; worst path flow filter compare"
partition_groute_02e,2026-12-21,3297c75,mau_hub,global route,-0.187,-3.117,-0.016,121,,,,"routability placement: 55 overflows before repair; incremental route stalled, full re-route after repair; 444 hold buffers"
partition_route_01,2026-12-21,3297c75 + route and final scripts,mau_stage,detailed route (extracted),-0.064,-3.501,-0.004,0,0,7936,36596,"router 0 violations, 0 antenna nets; hold -4 ps at FF; 142 slew pins over 320 ps at SS; 48 port registers beyond 30 ps of the mean"
partition_route_01,2026-12-21,3297c75 + route and final scripts,mau_hub,detailed route (extracted),-0.189,-8.184,-0.018,0,0,11876,50780,"router 0 violations, 0 antenna nets; hold -18 ps at FF; 309 slew pins over 320 ps at SS; worst path tag_select QN at 283 ps slew"
top_route_01,2026-12-21,9c82940,mau_top,detailed route (extracted),0.037,0.000,-0.020,0,0,,,"router 0 violations, 0 antenna nets; own flow timing on the routed partitions' views: hold -1.5 ps at SS, -20.1 ps at FF (TNS -0.396 ns); no GDS or signoff run yet"
top_cts_01a,2026-12-21,9c82940 + top scripts of its commit,mau_top,clock tree,,,,,,,,"scratch views from the partitions' clock-tree databases; clk above the corner channel; top flops 670 ps mean insertion at SS, skew 30 ps; partitions within -3.3 to +4.1 ps of the top's mean"
top_cts_01b,2026-12-21,9c82940 + top scripts of its commit,mau_top,clock tree,0.043,0.000,0.006,,,,,"clock ports by worst run to the partition clock pins (316 um); insertion 560 ps; worst path core_rst_n_reg to S3 rst_n"
top_cts_01c,2026-12-21,9c82940 + top scripts of its commit,mau_top,clock tree,0.107,0.000,0.006,,,,,"one reset register per partition, fed like the partition pins; insertion 597 ps, skew 30 ps; 93 hold buffers"
top_cts_01,2026-12-21,9c82940 + top scripts of its commit,mau_top,clock tree,0.076,0.000,0.006,,,,,"routed partition views, channels 16/19 um; hub feed moved +4 stages (view 431 ps against a 351 ps flop mean); insertion 675 ps, skew 25 ps (cfg_clk 81 ps); 76 hold buffers"
top_reset_01,2026-12-21,9c82940 + top scripts of its commit,mau_top,synthesis and bench,,,,,,,1752,"partition_rst_n[0..4] next to each partition's rst_n pin, kept apart in synthesis; 773 flops; make bench 12 of 12, signoff lock/design/bench PASS"
top_channels_01a,2026-12-21,9c82940 + top scripts of its commit,mau_top,global route (scratch),,,,168063,,,,"corner channel and corridor 11.5 um, default 20% reserve; M3 2.9% used; scratch views"
top_channels_01b,2026-12-21,9c82940 + top scripts of its commit,mau_top,global route (scratch),,,,109056,,,,"11.5 um, no reserve on any layer"
top_channels_01c,2026-12-21,9c82940 + top scripts of its commit,mau_top,global route (scratch),,,,24772,,,,"11.5 um, -use_cugr; 2055 nets with overflow (the router's own count), 487174 um of wire"
top_channels_01d,2026-12-21,9c82940 + top scripts of its commit,mau_top,global route (scratch),,,,118545,,,,"11.5 um, stage modelled with side pins 6 um inside and M4-M6 free outside them, M7 kept off the strips"
top_channels_01e,2026-12-21,9c82940 + top scripts of its commit,mau_top,global route (scratch),,,,91004,,,,"same with M7 over the 6 um strips"
top_channels_01f,2026-12-21,9c82940 + top scripts of its commit,mau_top,global route (scratch),0.016,0.000,0.022,0,,,,"corner 16, corridor 19 um, routed views; outline 548.6 um, bands 10.1 and 10.4 um; after repair; adopted"
top_channels_01g,2026-12-21,9c82940 + top scripts of its commit,mau_top,global route,-0.403,-35.868,,0,,,,"corner 14, corridor 16 um; no overflow but 45% more wire; ring detours round the corridor, 342 slew violations; repair unable"
top_channels_01h,2026-12-21,9c82940 + top scripts of its commit,mau_top,global route (scratch),,,,127854,,,,"corner 11.5, corridor 14 um, routed views"
top_channels_01i,2026-12-21,9c82940 + top scripts of its commit,mau_top,global route (scratch),,,,153452,,,,"corner and corridor 11.5 um, routed views, the session's final flow"
top_route_01b,2026-12-21,9c82940 + top scripts of its commit,mau_top,GDS,0.042,0.000,0.001,0,0,706.3,5429,"channels 16/19 um, routed views, hold margin 30 ps at global route; detailed route 37 min, 11.6 GB peak; antennas 0; merged GDS with only the fakeram/fakeregfile cells empty; hold WNS SS +0.035"
top_signoff_01,2026-12-21,23f38aa,mau_top,signoff (both modes),0.050,0.000,-0.006,,44660,706.3,,"signoff on top_route_01 with the partitions of partition_route_01: V6 spacing in the rail stacks, cfg_clk slew 168 ps, 1215 unbuffered ports, 45 slew pins, 679 unlisted crossings"
flat_timing_01,2026-12-21,cc8082a,assembly,flat timing (extracted),-0.185,-19.559,-0.108,,,,,"first routed set; worst hold at FF cfg_in_valid into the ring head behind a long-wire buffer on the top's cfg_clk tree; crossings: hold -47.2 ps at FF"
partition_route_02,2026-12-21,64504f1,mau_stage,ECO and final (extracted),0.006,0.000,-0.002,6,0,8153,34260,"banks face east, bank straps, BUFx12 feedthroughs, 16/30 clock clusters, repair margins 20/10/10 ps; route 34 min to 0 violations; -66 ps before the ECO's 212 swaps"
partition_route_02,2026-12-21,415bc6d,mau_hub,detailed route (stopped),-0.084,-1.943,-0.021,970,54,,,"global route 50 overflows before repair and 970 after; detailed route stopped after 27 iterations at 54 violations; no database"
signoff_stage_02,2026-12-21,64504f1,mau_stage,signoff (both modes),0.000,0.000,-0.002,,0,,,"23 checks pass; open: hold -1.8 ps at FF on one path, clock slew 61.6 ps, 48 slew pins, VSS drop 1.03%"
signoff_hub_02,2026-12-21,64504f1,mau_hub,signoff (both modes),-0.189,-8.084,-0.018,,0,,,"on the database of partition_route_01; mutants 27/30 and 20/20, structure and crossings pass; open: slack, clocks, electrical"
top_route_02,2026-12-21,64504f1,mau_top,GDS and abstract,-0.011,-0.011,-0.022,0,0,,6468,"new stage views, hub of partition_route_01; route 20 min to 0 violations; hold at FF -22.2 ps (TNS -4.09 ns) on the PHV inputs into the hub after the clock drift"
flat_timing_02,2026-12-21,64504f1,assembly,flat timing (extracted),-0.185,-7.919,-0.021,,,,,"this landing's set; crossings: setup -41.3 ps at SS (scan_in into the hub), hold -13.3 ps at FF (in_phv into the hub)"
top_signoff_02,2026-12-21,64504f1,mau_top,signoff (both modes),-0.011,-0.011,-0.024,,0,849.1,6468,"23 checks pass, DRC among them; open: hold at FF on 407 PHV inputs into the hub, 4 slew pins, top drop 2.04/2.10%, levels (partitions fail), channel fault not judged"
own_checks_02,2026-12-21,64504f1,assembly,own checks,,,,,,,207068,"four-state, SLVT 4.9%, IR sum 2.47/2.73%, scan shift of every chain (stage, hub, 157 through the assembly) pass; channels 16/19 um and clock spread 122.6 ps fail"
partition_route_03,2026-12-21,2e2f884,mau_hub,ECO and final (extracted),0.005,0.000,-0.003,109,0,11925,,"first pass's repair margins, 16/30 clock clusters; route 43 min to 0 violations; -87 ps before the ECO's 169 swaps and 9 hold swaps; port registers within 31.7 ps"
signoff_hub_03,2026-12-21,2e2f884,mau_hub,signoff (both modes),0.000,0.000,-0.003,,0,,,"24 checks pass; open: hold -3.2 ps at FF on 2 scan paths, clock slew 78.5 ps on 2 pins, 170 slew pins; not yet under the top"
partition_eco_01,2026-12-22,uncommitted,mau_stage and mau_hub,ECO with incremental route (extracted),-0.245 / -0.139,-3.157 / -0.545,0.010 / -0.205,,0,,,"buffers, hold cells and enlarged tree buffers routed incrementally: 0 router violations, but rerouted nets ran along M2 at up to five times their length; taken out of the ECO stage"
partition_eco_02,2026-12-22,20dead1,mau_stage and mau_hub,ECO and final (extracted),0.006 / -0.002,0.000 / -0.006,-0.002 / -0.003,,0,,,"swaps only: 2 / 9 clock tree buffers and 10 / 52 slew drivers to SLVT ahead of the setup swaps, constraints read again after them"
signoff_stage_03,2026-12-22,20dead1,mau_stage,signoff (both modes),0.000,0.000,-0.002,,0,,,"24 checks pass, clock slew among them; open: hold -1.8 ps at FF on one scan path, 14 slew pins, VSS drop 1.03%; the stale clocks row fails the run"
signoff_hub_04,2026-12-22,20dead1,mau_hub,signoff (both modes),0.000,0.000,-0.003,,0,,,"24 checks pass; open: hold -3.2 ps at FF on 2 scan paths, clock slew 77.1 ps on 2 pins, 79 slew pins"
top_route_03,2026-12-22,20dead1,mau_top,detailed route (stopped),-0.078,-0.156,0.028,0,2,,,"new partitions and tree step (BUFx4f delay stages, clk feeds 45 ps early); global-route figures; 2 shorts of link_side[5] against S0's M6 obstruction after both passes, also with M5/M7 strips outside the edge"
top_route_04,2026-12-22,be0aabe,mau_top,detailed route (stopped),,,,0,2,,,"make rebuild from the global route of top_route_03 at 14 threads with M7 blocked on both sides of S0's edge around the marker: the same 2 shorts of link_side[5] against S0"
top_route_05,2026-12-22,3fa2908,mau_top,detailed route (stopped),,,,0,2,,,"make rebuild at 14 threads with the full-edge strip made for the second pass: the router ignored obstructions added after its first pass in the session, same 2 shorts of link_side[5] against S0"
signoff_stage_04,2026-12-22,234e6aa,mau_stage,signoff (both modes),0.000,0.000,-0.002,,0,,,"rebuild from an empty build folder with the pinned 7 threads: the same database and figures as signoff_stage_03; 25 checks pass; open: hold -1.8 ps at FF on one scan path, 14 slew pins, VSS drop 1.03%"
top_route_06,2026-12-22,5c01e36,mau_top,GDS and abstract,-0.012,-0.012,0.019,0,0,,,"make rebuild from an empty build folder at 14 threads; edge strips before the first detailed route: 0 violations in 15 iterations; ECO 34 feed swaps, setup swaps found nothing to swap (scan_in[145] into the hub, SLVT port buffer and 103 ps of wire)"
signoff_hub_05,2026-12-22,234e6aa,mau_hub,signoff (both modes),0.000,0.000,-0.003,,0,,,"rebuild from an empty build folder with the pinned 6 threads: the same database and figures as signoff_hub_04; 24 checks pass; open: hold -3.2 ps at FF on 2 scan paths, clock slew 77.1 ps on 2 pins, 79 slew pins"
top_signoff_03,2026-12-22,5c01e36,mau_top,signoff (both modes),-0.011,-0.011,0.008,,0,848.9,,"25 checks pass, DRC, LVS, hold, clocks and mutants among them; open: setup -11.2 ps on scan_in[145] into the hub in functional mode, 7 slew pins, VDD drop 2.12%, levels (partitions open; the hub run was still going when levels was read), channel fault not judged"
flat_timing_03,2026-12-22,5c01e36,assembly,flat timing (extracted),-0.105,-0.119,-0.068,,,,,"all levels from one make build; worst setup scan_in[145] into the hub in func mode; worst hold cfg_in_data into the ring head at FF (-61.7 func, -68.3 shift); crossings: hold -8.2 ps at FF (in_phv into the hub)"
own_checks_03,2026-12-22,5c01e36,assembly,own checks,,,,,,,,"SLVT 5.09% pass; IR summed VDD 2.47% VSS 2.72% pass; scan shift 156 chains, 41,491 flops pass; four-state pass; channels 19.0 um fail; clock spread clk 30.3/25.0 ps, cfg_clk 85.3/93.3 ps (SS/FF) fail"
partition_route_04,2026-12-22,54259ae,mau_stage,ECO and final (extracted),0.005,0.000,0.000,5,0,,,"scan inputs taken at 450 ps in func mode, views written without port drivers; groute -36 ps after repair; route to 0 violations; ECO 305 swaps (2 clock, 13 slew, 3 hold flops) from -67 ps"
partition_route_04,2026-12-22,54259ae,mau_hub,ECO and final (extracted),0.002,0.000,0.001,97,0,,,"scan inputs taken at 500 ps in func mode, views written without port drivers; groute -128 ps after repair and re-route; route to 0 violations; ECO 202 swaps (4 clock, 58 slew, 10 hold flops) from -153 ps"
signoff_stage_05,2026-12-22,54259ae,mau_stage,signoff (both modes),0.005,0.000,0.000,,0,,,"on partition_route_04: 26 checks pass, hold (+0.06 ps) and VSS drop among them; open: clock slew 74.0 ps at TT on 9 pins of one leaf that also clocks a bank's SRAM clock pins, 20 slew pins (worst 381 ps)"
top_route_07,2026-12-22,6afad5b,mau_top,GDS and abstract,0.085,0.000,0.002,0,0,,,"partitions of partition_route_04; hub scan ports at the middle channel's mouth; cfg_clk root wire buffered; slew margin 50 at global route (935 buffers); route 18 iterations to 0 violations; ECO 37 feed swaps; feeds within -26.1 to +25.8 ps of the top's mean"
signoff_hub_06,2026-12-22,54259ae,mau_hub,signoff (both modes),0.006,0.000,0.001,,0,,,"on partition_route_04: 25 checks pass, hold among them; open: clock slew 62.4 ps at TT on 2 pins, 253 slew pins (worst 738 ps) and one capacitance pin; slew worse than signoff_hub_05 (79 pins)"
top_signoff_04,2026-12-22,6afad5b,mau_top,signoff (both modes),0.086,0.000,0.007,,0,1033.9,,"27 checks pass, setup (+86.3 ps), hold (+7.3 ps), IR, clocks, DRC, LVS and mutants among them; open: 5 slew pins on 3 nets (worst 355 ps), levels (partitions open), channel fault not judged"
flat_timing_04,2026-12-22,6afad5b,assembly,flat timing (extracted),0.006,0.000,-0.015,,,,,"setup met in both modes; hold func SS -10.2 ps (rst_n into the top's first reset register), func FF -15.0 ps and shift FF -13.6 ps (in_phv_data into the hub), shift SS -5.6 ps"
own_checks_04,2026-12-22,6afad5b,assembly,own checks,,,,,,,,"SLVT 5.32% pass; IR summed VDD 2.13% VSS 2.18% pass; scan shift 156 chains, 41,491 flops pass; four-state pass; channels 16.0 and 19.0 um fail; clock spread clk 28.6/20.6 ps, cfg_clk 32.9/20.2 ps (SS/FF) fail"
top_channels_02a,2026-12-23,05ed19d + floorplan of the study (not committed),mau_top,global route (scratch),0.0039,0.000,0.0302,0,,,,"straight hops: link into S0's bottom edge, S2 to S3 across the middle channel; second pin sets in copies of the routed stage abstract, one M5 track a pin; widest plain channel 11.9 um; outline 533.5 x 266.8 um; after repair; nothing inside the partitions checked"
top_channels_02b,2026-12-23,05ed19d + floorplan of the study (not committed),mau_top,global route (scratch),0.0020,0.000,0.0301,0,,,,"as 02a with two tracks a pin on M3 and M5; S0 48.8 um over the hub; outline 544.3 x 272.2 um (over the 143,000 um2 goal)"
top_channels_03,2026-12-24,bbf7645 + probe script (not committed),mau_stage,global route (scratch probe),,,,,,,,"second M5 shape of phv_o_data[0] and phv_i_data[0] on the stage's bottom edge, 5_cts.odb of release_signoff_03; each net routed to one shape only, the side pin of phv_o_data[0] left open; no timing or overflow read"
hub_groute_03a,2026-12-23,05ed19d,mau_hub,global route (scratch),-0.128,,0.000,97,,,,"rerun of the hub's global route on partition_route_04's tree database, slew margin 0; 86 overflows before repair; congestion picture before"
hub_groute_03b,2026-12-23,05ed19d + slew margin 20,mau_hub,global route (scratch),-0.089,-0.687,0.006,93,,,,"same database with the stage's 20 ps slew margin: 164 buffers on 94 nets; adopted"
hub_place_wire_01,2026-12-23,05ed19d + max wire 60,mau_hub,global route (scratch),-0.425,-22.244,-0.023,162,,,,"repair_design -max_wire_length 60 at placement: 1,875 buffers on 1,578 nets; overflow over the repair limit, no repair; dropped"
stage_place_wire_01,2026-12-23,05ed19d + max wire 60,mau_stage,global route (scratch),-0.047,-0.406,0.011,91,,,,"repair_design -max_wire_length 60 at placement: 1,526 buffers on 1,392 nets; overflow 7 before and 91 after repair (5 in partition_route_04); dropped"
partition_route_05,2026-12-23,70ad500,mau_stage,ECO and final (extracted),0.005,0.000,0.002,0,0,8176,,"SRAM clock leaves of their own; boundary inputs held from 0 ps; route 0 violations; ECO 208 swaps; 160 slew pins in the final report"
partition_route_05,2026-12-23,70ad500,mau_hub,ECO and final (extracted),0.005,0.000,0.000,57,0,11875,,"SRAM clock leaves of their own; slew margin 20 at global route; 28 overflows before repair; route 0 violations; ECO 149 swaps; 136 slew pins in the final report"
top_route_08,2026-12-23,7db6df2,mau_top,GDS and abstract,0.043,0.000,-0.003,0,0,,,"partitions of partition_route_05; 333 hold buffers moved next to their loads; reset feeds of 3 to 7 buffers; groute -5.1 ps setup after repair, 0 overflow; route to 0 violations; ECO 17 delay-stage swaps; the flow's final report reads hold -3.1 ps at FF (cfg_in_valid), sign-off passes it"
flat_timing_05,2026-12-23,15f0092,assembly,flat timing (extracted),0.0058,0.000,0.0003,,,,,"port groups counted from the registers behind them; setup and hold met in both modes at SS and FF; worst hold +0.3 ps inside the hub at FF; 52 boundary budgets, tightest 19.1 ps"
signoff_stage_06,2026-12-23,ee5e639,mau_stage,signoff (both modes),0.005,0.000,0.002,,0,,,"on partition_route_05: 28 checks pass, clocks among them (38.4 ps of clock slew at TT, from 74.0); mutants 28/30 and 18/20; open: 156 slew pins (worst 548 ps) on the PHV input registers' fanout to the key crossbar"
signoff_hub_07,2026-12-23,ee5e639,mau_hub,signoff (both modes),0.005,0.000,0.0003,,0,,,"on partition_route_05: 26 checks pass, capacitance among the electrical items; mutants 27/30 and 19/20; open: clock slew 64.5 ps at TT on 12 pins of a gated input-buffer leaf, 73 slew pins (worst 568 ps, from 253 and 738)"
own_checks_05,2026-12-23,15f0092,assembly,own checks,,,,,,,,"SLVT 5.08% pass; IR summed VDD 2.66% (stage's own 0.95% at its new action-SRAM clock buffer) VSS 2.10% pass; scan shift 156 chains, 41,551 flops pass; four-state pass; flat timing pass; clock boundaries 52 of 52 pass; channels 16.0 and 19.0 um fail"
partition_route_06,2026-12-23,25c963b,mau_stage,ECO and final (extracted),0.005,0.000,0.002,0,0,8185,,"make from an empty build folder; slew repair once more on the final global route (35 buffers); 2 wide clock leaves split; ECO 189 swaps (2 clock, 5 slew drivers); 44 slew pins in the final report, worst 365 ps"
partition_route_06,2026-12-23,25c963b,mau_hub,ECO and final (extracted),0.004,0.000,-0.002,41,0,11940,,"make from an empty build folder; slew repair on the final global route (90 buffers), overflow 25 / 29 / 41; 87 wide clock leaves split; ECO 197 swaps (26 clock, 15 slew drivers); 119 slew pins in the final report, worst 659 ps"
signoff_stage_07,2026-12-23,22461f4,mau_stage,signoff (both modes),0.005,0.000,0.0024,,0,,32107,"on partition_route_06: 27 pass; mutants pass with 2 survivors that have a written reason; fail: clock slew 63.2 ps at TT on 4 pins of one gated leaf (no pending row then); open: 42 slew pins, worst 351 ps (156 and 548 ps before)"
signoff_hub_08,2026-12-23,22461f4,mau_hub,signoff (both modes),0.0045,0.000,-0.0016,,0,,37968,"on partition_route_06: 25 pass; clock slew now passes, so its pending row failed as stale; fail: hold -1.6 ps at FF on 3 scan endpoints; open: 97 slew pins, worst 659 ps; mutants 27/30 and 19/20 (control survivor bubble_next had no test)"
top_route_09,2026-12-23,946c476,mau_top,GDS and abstract,-0.0001,-0.0001,0.012,0,0,,,"make from an empty build folder on partition_route_06; slew repair after legalization (38 buffers); 1,260 hold buffers, 341 moved to their loads; route 0 violations; ECO 18 swaps; abstract obstructions cut to the L; flow's final report -0.1 ps setup, sign-off +3.2 ps"
signoff_top_06,2026-12-23,22461f4,mau_top,signoff (both modes),0.0032,0.000,0.0121,,0,150503,1752,"26 pass, slew among them (from 1 pin); fail: electrical only by its stale pending row, record (figures not yet written); open: levels, goals (die area 150,503), faults (channels)"
flat_timing_06,2026-12-23,7a6f969,assembly,flat timing (extracted),-0.0221,,-0.0016,,,,,"clock-gate arcs unconditioned, gated registers timed in shift; func SS setup -22.1 ps scan_in[146] into the hub queue head (hub hold buffers); hold -1.6 ps in the hub; 52 boundaries pass, tightest 11.0 ps"
own_checks_06,2026-12-23,7a6f969,assembly,own checks,,,,,,,,"SLVT 5.01% pass; IR summed VDD 2.67% VSS 2.14% pass; scan shift 157 chains, 41,551 flops pass; four-state pass; floorplans pass; flat timing fail; clock boundaries 52 of 52 pass; channels 16.0 and 19.0 um fail"
release_01,2026-12-23,6274bb8,partitions,signoff --release,,,,,,,,"stage FAIL (open items under release bars; mutants 29/30 19/20 with the new bench), hub FAIL (mutants 27/30 20/20: bubble_next now caught)"
signoff_top_07,2026-12-23,6274bb8,mau_top,signoff (both modes),0.0032,0.000,0.0121,,0,150503,1752,"same database as signoff_top_06 with --record; SIGNOFF OPEN: 27 pass, slew and clocks among them; open: levels (partitions FAIL), goals (die area 150,503), faults (channels); mutants 28/30 18/20; power 185.1 mW over the levels"
release_top_01,2026-12-23,6274bb8,mau_top,signoff --release,0.0032,0.000,0.0121,,0,150503,1752,"SIGNOFF FAIL under the release bars: 28 pass; levels, goals (die area), faults (channels) fail"
partition_eco_03,2026-12-23,04bf3c3,partitions,routed ECO and global-route trials (scratch),-0.235,,0.002,,0,,,"hub: repair_design and hold on extracted parasitics then a full detailed route, slew lines 119 to 18 but setup +4 to -235 ps (BUFx2 repeaters behind weak gates), hold -2 to +2 ps; stage route stopped unconverged; fanout 32, stage leaves 12/20 and hub scan_in minimum 30 judged at global route, none adopted"
partition_route_07,2026-12-23,2a5737e,partitions,routed hold ECO and final,0.004,0.000,0.003,,0,,,"partition_route_06 databases; stage has no hold miss and keeps its routed database (setup +5 ps, hold +2 ps); hub 30 hold cells, full detailed route 11 min 39 s at 6 threads to 0 violations, setup +4 ps SS, hold +3 ps FF (was -2)"
top_route_10,2026-12-23,2a5737e,mau_top,final (extracted),-0.0285,-0.0285,0.0172,0,0,,,"partitions of partition_route_07; the hub's ECO hold cell behind in_valid raises its setup to 107.8 ps and the top misses in_phv_valid to u_hub/in_valid by 28.5 ps at SS; sign-off run stopped; the ECO's hold margin set to 0"
partition_route_08,2026-12-23,79f88cb,partitions,routed hold ECO (no margin) and final,0.004,0.000,0.000,,0,,,"stage keeps its routed database (final.odb byte-identical to partition_route_07); hub 3 hold cells on the QN to SI scan connections, detailed route to 0 violations; sign-off hub hold passes (signoff_hub_10)"
signoff_hub_10,2026-12-23,79f88cb,mau_hub,signoff (both modes),0.0051,0.000,0.00003,,0,17140,37968,"SIGNOFF OPEN: 26 pass, slack and clocks among them; open: electrical (97 slew pins at SS); power 23.7 mW"
top_route_11,2026-12-23,79f88cb,mau_top,final (extracted),-0.0001,-0.0001,0.0120,0,0,,,"partitions of partition_route_08; the top's own final timing reads -0.1 ps at SS on scan_in[146] into u_hub (the flat miss of flat_timing_06); its sign-off run signoff_top_08 passes slack there (setup +3.2 ps, hold +12.1 ps)"
signoff_top_08,2026-12-23,79f88cb,mau_top,signoff (both modes; stopped),0.0032,0.000,0.0121,,,,1752,"top of top_route_11 with --record; slack and electrical had passed when the session ended and stopped the run before DRC, so it has no verdict and recorded nothing; the same database was signed off in signoff_top_09"
release_signoff_01,2026-12-23,b7a9393,assembly,make signoff from a clean checkout (GDS of every level and sign-off),-0.0221,-0.0221,0.0000,,0,150503,168148,"SIGNOFF_JOBS=7 make -j2 signoff, 15:32 to 19:45 on 15 cores; every database byte-identical to partition_route_08 and top_route_11; NOT SIGNED OFF: stage and hub OPEN on slew (stage also clock slew), top OPEN on levels, goals, faults; own checks fail on channels and flat timing; WNS is the flat figure"
signoff_stage_09,2026-12-23,b7a9393,mau_stage,signoff (both modes),0.0050,0.000,0.0024,,0,12489,32107,"release_signoff_01; SIGNOFF OPEN: 27 pass; open: clocks (63.2 ps TT), electrical (42 slew pins, worst 351 ps); mutants 29/30 19/20; power 39.4 mW"
signoff_hub_11,2026-12-23,b7a9393,mau_hub,signoff (both modes),0.0051,0.000,0.00003,,0,17140,37968,"release_signoff_01; SIGNOFF OPEN: 27 pass; open: electrical (97 slew pins, worst 659 ps); mutants 27/30 20/20; power 23.7 mW"
signoff_top_09,2026-12-23,b7a9393,mau_top,signoff (both modes),0.0032,0.000,0.0121,,0,150503,1752,"release_signoff_01; SIGNOFF OPEN: 28 pass, slack, electrical and clocks among them; open: levels (partitions OPEN), goals (die area 150,503), faults (channel fault not judged); mutants 28/30 18/20; power 185.1 mW over the levels"
release_stage_02,2026-12-23,b7a9393,mau_stage,signoff --release,0.0050,0.000,0.0024,,0,12489,32107,"release_signoff_01 build; SIGNOFF FAIL under the release bars: 27 pass; clocks and electrical fail"
release_hub_02,2026-12-23,b7a9393,mau_hub,signoff --release,0.0051,0.000,0.00003,,0,17140,37968,"release_signoff_01 build; SIGNOFF FAIL under the release bars: 27 pass; electrical fails"
release_top_02,2026-12-23,b7a9393,mau_top,signoff --release,0.0032,0.000,0.0121,,0,150503,1752,"release_signoff_01 build; SIGNOFF FAIL under the release bars: 28 pass; levels, goals (die area), faults (channels) fail"
flat_timing_07,2026-12-23,b7a9393,assembly,flat timing (extracted),-0.0221,,0.0000,,,,,"release_signoff_01; func SS setup -22.1 ps scan_in[146] into the hub queue head, as flat_timing_06; hold passes in both modes (+0.0 ps at FF inside the hub, +1.5 ps at the worst level boundary); the same figures on the working build"
own_checks_07,2026-12-23,b7a9393,assembly,own checks,,,,,,,,"release_signoff_01; floorplans, four-state, scan shift (157 chains, 41,551 flops), SLVT 5.01%, IR summed VDD 2.67% VSS 2.14%, clock boundaries 52 of 52 pass; channels (16.0 and 19.0 um) and flat timing fail"
partition_eco_04,2026-12-23,83086c8,mau_stage,routed ECO (slew by driver),0.0051,0.000,0.0024,,0,12489,32107,"one BUFx10 copied (54 of 107 loads), one BUFx2 to BUFx4, one clock leaf split (8 of 16 flops), 2 hold cells; 0 slew pins at the final step; scratch trial gave a byte-identical database"
partition_eco_04,2026-12-23,83086c8,mau_hub,routed ECO (slew by driver),0.0040,0.000,0.0000,,0,17140,37968,"four BUFx4f repeaters on 54 to 96 um wires, two copies (67 of 135 and 4 of 8 loads), two resizes, 3 hold cells; 0 slew pins at SS and FF at the final step (97 and 115 before)"
release_stage_03,2026-12-23,83086c8,mau_stage,signoff --release,0.0051,0.000,0.0024,,0,12489,32107,"release_signoff_02 build; SIGNOFF PASS: 29 pass; clock slew 47.0 ps; mutants 29/30 19/20; power 39.4 mW; IR 0.96%"
release_hub_03,2026-12-23,83086c8,mau_hub,signoff --release,0.0057,0.000,0.00005,,0,17140,37968,"release_signoff_02 build; SIGNOFF FAIL only on the pending row mau_hub:electrical, under which nothing failed any more; row removed (0fbd62f)"
release_hub_04,2026-12-23,0fbd62f,mau_hub,signoff --release,0.0057,0.000,0.00005,,0,17140,37968,"release_signoff_02 build; SIGNOFF PASS: 28 pass; clock slew 45.5 ps; mutants 27/30 20/20; power 23.7 mW; IR 0.52%"
signoff_stage_10,2026-12-24,0fbd62f,mau_stage,signoff (both modes),0.0051,0.000,0.0024,,0,12489,32107,"release_signoff_02; SIGNOFF PASS: 29 pass; same figures as release_stage_03"
signoff_hub_12,2026-12-24,0fbd62f,mau_hub,signoff (both modes),0.0057,0.000,0.00005,,0,17140,37968,"release_signoff_02; SIGNOFF PASS: 28 pass; same figures as release_hub_04"
signoff_top_10,2026-12-24,0fbd62f,mau_top,signoff (both modes),0.0250,0.000,0.0143,,0,150503,1752,"release_signoff_02; SIGNOFF FAIL: 28 pass; failed: record (setup +25.0 ps against the recorded +3.2 ps); open: goals (die area 150,503), faults (channel fault not judged); levels passes"
flat_timing_08,2026-12-24,0fbd62f,assembly,flat timing (extracted),-0.0129,,0.0001,,,,,"release_signoff_02; func SS setup -12.9 ps scan_in[146] into the hub queue head (-22.1 ps in flat_timing_07); hold passes in both modes (+0.1 ps at FF inside the hub)"
own_checks_08,2026-12-24,0fbd62f,assembly,own checks,,,,,,,,"release_signoff_02; floorplans, four-state, scan shift (41,551 flops), SLVT 5.02%, IR summed VDD 2.67% VSS 2.14%, clock boundaries 52 of 52 pass; channels (16.0 and 19.0 um) and flat timing fail"
signoff_top_11,2026-12-24,560d4f6,mau_top,signoff (both modes),0.0250,0.000,0.0143,,0,150503,1752,"release_signoff_02 build, after runs/signoff.csv took this build's figures; SIGNOFF OPEN: 29 pass, levels among them; open: goals (die area 150,503), faults (channel fault not judged); clock slew 54.2 ps; mutants 28/30 18/20; IR 1.71%"
release_top_03,2026-12-24,560d4f6,mau_top,signoff --release,0.0250,0.000,0.0143,,0,150503,1752,"release_signoff_02 build; SIGNOFF FAIL under the release bars: 29 pass; goals (die area) and faults (channels) fail; a first release run with the old record was stopped"
port_slack_08,2026-12-24,560d4f6,assembly,flat port slack,-0.0129,,,,,,,"release_signoff_02; make port-slack after make signoff; groups within a few ps of port_slack_07, hub scan_in -12.9 ps"
partition_route_07,2026-12-24,2575305,mau_hub,ECO and final (extracted),0.005,0.000,0.000,29,0,,,"hub from its clock tree on, with the queue head branch (134 um, 249 ps at TT once routed) split; global route -122.1 ps setup (tag logic) and overflow 29 (-44.5 ps, 41 before); routed ECO -153 ps to +5 ps; first final step -61.9 ps behind an SDFHx1 that fed a copy 48 um away, then the feeder took SDFHx4; head branch halves 33.1 and 37.7 ps at TT; hold cells on scan_in[34] 3 to 1"
partition_route_07,2026-12-24,2575305,mau_stage,ECO and final (extracted),0.005,0.000,0.002,,0,,,"clock tree and routed ECO run again with the new rules: 5_cts.odb and 9_eco_route.odb byte-identical to release_signoff_02's, so nothing after them was rebuilt"
signoff_stage_11,2026-12-24,bbf7645,mau_stage,signoff (both modes),0.0051,0.000,0.0024,,0,12489,32107,"release_signoff_03 (make signoff from an empty build folder); SIGNOFF PASS: 29 pass, record among them; clock slew 47.0 ps; mutants 29/30 19/20; power 39.4 mW; IR 0.96%"
signoff_hub_13,2026-12-24,bbf7645,mau_hub,signoff (both modes),0.0051,0.000,0.0004,,0,17140,37968,"release_signoff_03; SIGNOFF PASS: 28 pass, record among them; clock slew 48.2 ps; mutants 27/30 20/20; power 23.7 mW; IR 0.51%"
release_stage_04,2026-12-24,bbf7645,mau_stage,signoff --release,0.0051,0.000,0.0024,,0,12489,32107,"release_signoff_03 build; SIGNOFF PASS: 29 pass; same figures as signoff_stage_11"
release_hub_05,2026-12-24,bbf7645,mau_hub,signoff --release,0.0051,0.000,0.0004,,0,17140,37968,"release_signoff_03 build; SIGNOFF PASS: 28 pass; same figures as signoff_hub_13"
signoff_top_12,2026-12-24,bbf7645,mau_top,signoff (both modes),0.0729,0.000,0.0002,,0,150503,1752,"release_signoff_03; SIGNOFF OPEN: 29 pass, record and levels among them; open: goals (die area 150,503), faults (channel fault not judged); clock slew 53.6 ps; mutants 28/30 18/20; IR 1.71%; power 185.0 mW"
flat_timing_09,2026-12-24,bbf7645,assembly,flat timing (extracted),0.0058,,0.0004,,,,,"release_signoff_03; passes: func SS setup +5.8 ps (S1 action SRAM to operand register), func FF hold +0.4 ps inside the hub; shift +118.7 ps / +0.4 ps"
own_checks_09,2026-12-24,bbf7645,assembly,own checks,,,,,,,,"release_signoff_03; floorplans, four-state, scan shift (41,551 flops), SLVT 5.07%, IR summed VDD 2.67% VSS 2.14%, flat timing, clock boundaries 52 of 52 pass (clk spread 24.9 ps SS, 29.7 ps FF); channels (16.0 and 19.0 um) fail"
release_top_04,2026-12-24,bbf7645,mau_top,signoff --release,0.0729,0.000,0.0002,,0,150503,1752,"release_signoff_03 build; SIGNOFF FAIL under the release bars: 29 pass; goals (die area) and faults (channels) fail, both pending"
port_slack_09,2026-12-24,bbf7645,assembly,flat port slack,0.0529,,0.0079,,,,,"release_signoff_03; make port-slack after make signoff; every group meets timing; worst boundary setup in_credit +52.9 ps, worst boundary hold hub in +7.9 ps; hub scan_in +66.3 ps (-12.9 ps in port_slack_08)"
release_signoff_03,2026-12-24,bbf7645,assembly,make signoff (empty build folder),0.0058,0.000,0.0004,,0,150503,,"SIGNOFF_JOBS=7 make -j2 signoff in 4 h 4 min; stage and hub SIGNOFF PASS (also --release); top SIGNOFF OPEN on goals and faults; flat timing passes; own checks pass but channels"
signoff_stage_12,2026-12-24,cf007ed,mau_stage,signoff (both modes),0.0051,0.000,0.0024,,0,12489,32107,release_signoff_04 (make signoff from an empty build folder at commit cf007ed); every figure as in signoff_stage_11 of release_signoff_03
signoff_hub_14,2026-12-24,cf007ed,mau_hub,signoff (both modes),0.0051,0.000,0.0004,,0,17140,37968,release_signoff_04 (make signoff from an empty build folder at commit cf007ed); every figure as in signoff_hub_13 of release_signoff_03
release_stage_05,2026-12-24,cf007ed,mau_stage,signoff --release,0.0051,0.000,0.0024,,0,12489,32107,release_signoff_04 (make signoff from an empty build folder at commit cf007ed); every figure as in release_stage_04 of release_signoff_03
release_hub_06,2026-12-24,cf007ed,mau_hub,signoff --release,0.0051,0.000,0.0004,,0,17140,37968,release_signoff_04 (make signoff from an empty build folder at commit cf007ed); every figure as in release_hub_05 of release_signoff_03
signoff_top_13,2026-12-24,cf007ed,mau_top,signoff (both modes),0.0729,0.000,0.0002,,0,150503,1752,release_signoff_04 (make signoff from an empty build folder at commit cf007ed); every figure as in signoff_top_12 of release_signoff_03; mutants 29/30 18/20 with the rider rounds
flat_timing_10,2026-12-24,cf007ed,assembly,flat timing (extracted),0.0058,,0.0004,,,,,release_signoff_04 (make signoff from an empty build folder at commit cf007ed); every figure as in flat_timing_09 of release_signoff_03
own_checks_10,2026-12-24,cf007ed,assembly,own checks,,,,,,,,release_signoff_04 (make signoff from an empty build folder at commit cf007ed); every figure as in own_checks_09 of release_signoff_03
release_top_05,2026-12-24,cf007ed,mau_top,signoff --release,0.0729,0.000,0.0002,,0,150503,1752,release_signoff_04 (make signoff from an empty build folder at commit cf007ed); every figure as in release_top_04 of release_signoff_03
release_signoff_04,2026-12-24,cf007ed,assembly,make signoff (empty build folder),0.0058,0.000,0.0004,,0,150503,,"SIGNOFF_JOBS=7 make -j2 signoff in 4 h 48 min beside the bench checks; final DEF of every level identical to release_signoff_03; stage and hub SIGNOFF PASS (also --release), top SIGNOFF OPEN on goals and faults; own checks pass but channels"
port_slack_10,2026-12-24,cf007ed,assembly,flat port slack,0.0529,,0.0079,,,,,release_signoff_04; make port-slack after make signoff; same table as port_slack_09
partition_route_08,2026-12-25,0a3b457 (RTL of 4f09e9a),mau_stage,swap ECO (extracted),-0.0214,-0.021,0.005,32,0,12802,33324,"release_signoff_05: repaired RTL (waiting flags +1,217 cells, die 105.84 um wide); groute -64 ps; route 0 violations; swap ECO -108 to -21.4 ps, one endpoint: ft_o_data[180] run 53 fF, 208 ps of wire; routed ECO with a feedthrough repeater (ca9baee, c242ca3) still routing"
partition_route_09,2026-12-25,0a3b457 (RTL of 4f09e9a),mau_hub,routed ECO and final (extracted),-0.208,-8.578,0.000,121,0,17140,37932,"release_signoff_05: groute -82 ps; route 0 violations; swap ECO +5 ps setup, -3 ps hold at FF; routed ECO stopped on DRT-1231 (no access point on a scan flop's SI beside a new cell), then with one site of padding routed to 0 but lost 213 ps of setup and left 25 slew pins (worst 934 ps); cause open"
signoff_hub_15,2026-12-25,0c4707c,mau_hub,signoff (both modes),-0.2084,-8.578,0.0002,,,17140,37930,"release_signoff_05 hub; SIGNOFF FAIL: 22 pass; slack, electrical (25 slew pins), clocks (port skew 54.2 ps), drc and lvs not run (no GDS yet); mutants 27/30 20/20; power 23.7 mW"
mutants_repaired_01,2026-12-25,6e57b96 / ca9baee,all levels,signoff --only bench mutants (RTL),,,,,,,,"repaired RTL: stage 29/30 19/20, hub 27/30 20/20, top 29/30 18/20 (bench of 6e57b96; the control survivor in stage 3's mark is caught by the part of ec8c95a, shown by hand); same survivors as release 1.2"
partition_route_10,2026-12-25,952e447 + guides of 5576b43,mau_stage,routed ECO and final (extracted),0.000,0.000,0.003,32,0,12802,33324,"routed ECO from the swap ECO of partition_route_08 with the route's guides given back to 225 untouched nets: 0 router violations after 28 iterations (the run before stood at about 3,800 after 11); final setup +0.0 ps, hold +3 ps at FF; a sign-off probe (stage_probe, runs/stage_probe_01.txt) failed on structure, equiv and rtl (two drivers and a loop on ft_o_data[180] from the feedthrough repeater) and on electrical (net3945: 321.5 ps at two pins, 314.7 ps before the route); slack, clocks, drc, lvs and gatesim passed"
partition_route_11,2026-12-25,952e447 + guides of 5576b43,mau_hub,routed ECO (detailed route only),,,,121,0,17140,37932,"routed ECO from the swap ECO of release_signoff_05 with the route's guides given back to 39 untouched nets (net6116 among them): 0 router violations after 2 h 22 min of detailed route; the run then stopped (STA-0341) because its script was replaced while it ran, so no database and no timing were written"
partition_route_12,2026-12-25,5576b43,mau_stage,routed ECO (stopped),,,,32,,12802,33324,"every net over the 290 ps target mended (23 resized, 6 copies, 36 new or resized cells): the detailed router, mending round the kept wires, stopped on DRT-1231 at g_lane[0].u_alu.phv_value[42]_reg/D in its second iteration"
partition_route_13,2026-12-25,5fd8dc0 (RTL of 4f09e9a),mau_stage,routed ECO (full reroute) and last swaps (extracted),0.004,0.000,0.005,32,0,12802,33324,"routed ECO of commit 1276d68 from the swap ECO of release_signoff_05: 23 drivers resized, 6 copies, the ft_o_data[180] repeater (36 new or resized cells), 443 untouched nets given back their guides, every wire taken up and the stage routed again in 77 min to 0 violations; setup -3.0 ps after it (key_select[21]_reg into the hash), +4 ps after 9 swaps of eco_swap.tcl; no slew or capacitance pin over; picture runs/img/mau_stage_route.png"
signoff_stage_13,2026-12-25,5fd8dc0,mau_stage,signoff (both modes),0.0044,0.000,0.0046,,0,12802,33321,"partition_route_13; SIGNOFF FAIL on slack only: the pending row mau_stage:slack had no miss under it; every other check passed (runs/signoff_stage_13.txt)"
signoff_stage_14,2026-12-25,5fd8dc0 + pending row removed,mau_stage,signoff (both modes),0.0044,0.000,0.0046,,0,12802,33321,"partition_route_13; SIGNOFF PASS, 28 checks (runs/signoff_stage_14.txt); port skew 47.6 ps, clock slew 34.6 ps at TT, IR drop 0.96%, power 40.0 mW; mutants 29/30 19/20 with the survivors of release 1.2"
partition_route_14,2026-12-25,5fd8dc0 (RTL of 4f09e9a),mau_hub,routed ECO (stopped in detailed route),,,,121,461,17140,37932,"routed ECO of commit 1276d68 from the swap ECO of release_signoff_05: 34 drivers resized, 4 copies, 17 repeaters (three for gates that no size mends), one clock branch split (clknet_4_3__leaf_clk_regs, 50.1 ps spread) and 5 hold buffers, 79 new or resized cells; 288 untouched nets given back their guides and every wire taken up; the full detailed route went 26,259 / 10,635 / 10,910 / 3,903 ... 566 / 478 / 473 / 461 violations in 16 iterations and 2 h 35 min (the hub's first route: 163 after 12, 0 after 33), each late iteration about 30 minutes, and was stopped; no database"
bench_top_seed2c,2026-12-25,47e2b97 (RTL of 4f09e9a),mau_top,signoff --only bench mutants --seed 2 (RTL),,,,,,,,"a second draw, not the sign-off's: 25 of 30 caught (1 more proved equivalent; 83.3%, 85% needed) and 18 of 20; survivors 1, 2, 12, 18, 30 and control 105, 108 (runs/bench_top_seed2c.txt)"
hub_eco_trial_01,2026-12-25,02695fa with the slew selection at 320 ps (scratch copy; not the flow),mau_hub,routed ECO (detailed route),,,,121,0,17140,37932,"scratch run from the swap ECO of release_signoff_05, the routed ECO of the flow but mending only nets over the 320 ps limit: 6 drivers resized, 4 copies, 15 repeaters, the clock branch split and hold buffers, 49 new or resized cells (partition_route_14: 79); its full detailed route reached 0 violations in 33 iterations (25,273 / 9,263 / ... / 68 after 13), like the hub's first route; no timing was read and no sign-off run; database in the build cache only"
partition_route_15,2026-12-25,9c38de8 and f9a03e9 (RTL of 4f09e9a),mau_stage,routed ECO and last swaps (extracted),0.004,0.000,0.005,32,0,12802,33324,"the routed ECO of commit 9c38de8 (per-level slew selection; the stage keeps 290 ps) and the swap ECO of commit f9a03e9 run again on the stage of partition_route_13: the same 36 new or resized cells and 0 router violations, the same 9 swaps and no hold swap; the swap ECO's database came out with the same content as before, so the content stamps kept final.odb, the GDS and the abstracts of partition_route_13 (signoff_stage_14 stands for it)"
partition_route_16,2026-12-25,9c38de8 and f9a03e9 (RTL of 4f09e9a),mau_hub,routed ECO (full reroute) and last swaps (extracted),0.003,0.000,-0.0002,121,0,17140,37932,"routed ECO mending only nets over the 320 ps limit, to 290 ps: 6 drivers resized, 4 copies, 15 repeaters, the clock branch clknet_4_3__leaf_clk_regs split with its feeder upsized, hold buffers; 49 new or resized cells (the decisions of hub_eco_trial_01); full detailed route 0 violations in 33 iterations (1 h 22 min at 6 threads); swap ECO: 13 swaps for setup (-24.3 to +5.3 ps), then 45 hold swaps to slower threshold voltages, the last at a 1 ps setup floor (hold at FF -7.6 to -0.2 ps, setup +2.8 ps at SS, read by this flow's extraction); 9 slew pins over 320 ps after the route, all on nets the ECO made or mended (signoff_hub_16)"
top_route_12,2026-12-25,f9a03e9 (RTL of 4f09e9a),mau_top,final (extracted),-0.0082,-0.0111,0.0101,0,0,154079,1788,"the top's first build on the repaired RTL, with the stage of partition_route_13 and the hub of partition_route_16: box 555.12 x 277.56 um (the wider stage); 0 router violations; its own reports after the swap ECO read setup -8.2 ps at SS into u_hub/in_data[310] (40 delay stages swapped, no setup swap found) and one slew pin over (wire3047/A 362.6 ps); layout picture runs/img/mau_top_route.png"
signoff_top_14,2026-12-25,f9a03e9,mau_top,signoff (both modes),-0.01408,,0.016352,,0,154079,1788,"top_route_12; SIGNOFF FAIL: 23 checks pass; failed: slack (setup -14.1 ps at SS, in_phv_data[310] to u_hub/in_data[310], 4 endpoints), clocks (port skew 73.4 ps at u_reset.core_first_reg; clock slew 64.1 ps at TT at u_config.u_cfg_node.request_reg/CLK), ir (2.43% VDD, 2.09% VSS against the top's 2%), electrical (wire3047/A 362.6 ps), levels (the hub's run failed); open: goals (154,079 um2), faults; mutants 29/30 and 19/20; power 187.8 mW (runs/signoff_top_14.txt)"
own_checks_11,2026-12-25,f9a03e9,all,own checks,0.0044,,-0.0255,,,,,"build of top_route_12: floorplans, four-state, scan shift (157 chains, 42,510 flops, longest 281), SLVT share 5.13% and clock tree (52 boundaries) pass; channels fail (16.0 and 19.0 um), IR sum fails (VDD 3.39% at u_stage2, VSS 2.68%), flat timing fails on hold (-25.5 ps at FF, scan_in[154] to the top's station_data[509]_reg/SI; setup +4.4 ps at SS, the crossing into u_hub/in_data[310] +11.0 ps) (runs/own_checks_11.txt)"
partition_route_17,2026-12-25,9783686 (RTL of 4f09e9a),mau_hub,routed ECO (full reroute) and last swaps (extracted),0.005,0.000,-0.0101,121,0,17140,37932,"routed ECO mending the hub's nets over 320 ps to 260 ps, a repeater instead of a copy where the copy's feeder stands over 30 um away: 3 drivers resized, 22 repeaters, no signal copy, the clock branch clknet_4_3__leaf_clk_regs split with its feeder upsized as before, hold buffers; 49 new or resized cells; full detailed route 0 violations in 35 iterations (2 h 11 min at 6 threads, beside other runs); swap ECO: setup +5.1 ps, 84 hold swaps, hold at FF -17 to -10.1 ps left on scan paths into u_intake.partial_tag[42]_reg/SI, u_intake.partial_tag[14]_reg/SI and reg_rdata[13]_reg/SI; 4 slew pins over 320 ps (worst _46784_/C2 331 ps), against 9 (worst 482 ps) in partition_route_16; port registers at most 37.7 ps from their mean; this flow's own extraction, in a second build folder, not the build of the README's figures"
