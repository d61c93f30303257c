run,level,stage reached,WNS ns,TNS ns,hold WNS ns,overflow,DRC count,area um2,commit
tower_pair-place-01,tower_pair,detailed placement,0.090,0.000,0.018,,,186740,
tower_pair-atsize-01,tower_pair,detailed placement (failed DPL-0033),0.511,0.000,0.015,,,259680,
tower_pair-place-02,tower_pair,detailed placement,0.623,0.000,0.016,,,186787,c8c2d4d
tower_pair-cts-02,tower_pair,clock tree,0.394,0.000,0.073,,,194201,c8c2d4d
tower_pair-place-03,tower_pair,detailed placement,0.582,0.000,0.015,,,186847,c951e7c
tower_pair-cts-03,tower_pair,clock tree,0.360,0.000,0.067,,,194326,c951e7c
tower_pair-route-03,tower_pair,detailed route,1.556,0.000,0.065,0,0,194603,c951e7c
tower_pair-place-04,tower_pair,detailed placement,0.592,0.000,0.025,,,146972,e443777
tower_pair-cts-04,tower_pair,clock tree,0.455,0.000,0.060,,,153532,e443777
tower_pair-route-04,tower_pair,detailed route,1.545,0.000,0.096,0,0,153899,e443777
tower_pair-ef6-place,tower_pair,detailed placement,0.508,0.000,0.016,,,177978,e443777
gila_tpg-place-01,gila_tpg,detailed placement and global route (overflow),0.461,0.000,-0.379,815722,,4310116,fcd9255
tower_pair-route-05,tower_pair,final,0.354,0.000,0.058,0,0,191412,7c3ecbc
tower_pair-route-06,tower_pair,final,0.363,0.000,0.067,0,0,191775,5172096
gila_tpg-place-02,gila_tpg,detailed placement and global route (overflow),0.315,0.000,-0.410,67814,,520448,88b54a6
tower_pair-signoff-01,tower_pair,final (SIGNOFF PASS),0.363,0.000,0.067,0,0,186768,c13da69
gila_tpg-place-03,gila_tpg,global placement experiments (overflow),,,,47257,,,c13da69
gila_tpg-place-04,gila_tpg,detailed placement and global route (overflow),0.377,0.000,-0.460,89508,,523391,8240517
gila_tpg-cts-01,gila_tpg,clock tree,0.013,0.000,-0.438,,,,8240517
gila_tpg-route-01,gila_tpg,global route (stopped GRT-0116),,,,101927,,,683eb71
gila_tpg-route-02,gila_tpg,global route and antenna repair (stopped),,,,125785,,,b1d24b7
gila_tpg-place-05,gila_tpg,clock tree and global route (overflow),0.806,0.000,-0.012,10209,,,58a18ef
gila_tpg-place-06,gila_tpg,clock tree and global route (overflow),0.726,0.000,-0.090,4365,,,55d0cae
gila_tpg-route-03,gila_tpg,detailed route (stopped at 29045 violations; 3-iteration copy to GDS with 44354),,,,6394,44354,,55d0cae
tower_pair-signoff-02,tower_pair,final (SIGNOFF PASS),0.363,0.000,0.067,0,0,186768,55d0cae
gila_tpg-signoff-01,gila_tpg,final of route-03 (SIGNOFF FAIL),-1.481,,-0.832,6394,44354,387600,ad4d788
gila_tpg-route-04,gila_tpg,global route of place-06 with 60 rip-up iterations (stopped at 15),,,,6603,,,55d0cae
gila_tpg-route-05,gila_tpg,clock tree and global route (confined modules; scan zones; gate clones),-0.10,,-2.64,3819,,,531a75d
gila_tpg-route-06,gila_tpg,clock tree and global route (detour buffers; not kept),0.01,,-2.99,5391,,,531a75d
gila_tpg-route-07,gila_tpg,global route of the clock tree (met1-met4 adjustment 0.2 against 0.1),0.01,,-2.99,240,,,531a75d
gila_tpg-route-08,gila_tpg,detailed route of route-07 (8241 violations after iteration 7; still running when recorded),,,,240,8241,,5b14d92
gila_tpg-eco-01,gila_tpg,timing repair on the routed database of route-03 (stopped: DRT-1010 on read-back of routed wires),-0.731,-1.469,-0.593,,,,a4bc40b
gila_tpg-hold-01,gila_tpg,hold repair after the clock tree of route-07 (4 sessions; 293 hold buffers),0.357,0.000,0.100,,,,
gila_tpg-route-09,gila_tpg,detailed route of route-07 (1454 violations after iteration 12; stopped in iteration 13),,,,240,1454,,a4bc40b
gila_tpg-pad-01,gila_tpg,trial: one site of detailed-placement padding (48590 violations after iteration 1 against 50096),0.150,,0.100,327,48590,,7c66936
gila_tpg-route-10,gila_tpg,detailed route of route-07 ended after 13 iterations without antenna repair (1454 violations); final stage and GDS,,,,240,1454,,e6fdb50
gila_tpg-signoff-02,gila_tpg,final of route-10 (SIGNOFF FAIL; 22 passed),-1.376,,-0.974,240,1454,387502,def9572
tower_pair-signoff-03,tower_pair,final of the partition rebuilt with the refactored scan stitching (SIGNOFF PASS; 27 passed),0.363,0.000,0.067,0,0,186768,d5f0e74
gila_tpg-signoff-03,gila_tpg,final of route-10 after the partition's own run (SIGNOFF FAIL; 23 passed),-1.376,-97.466,-0.974,240,1454,387502,2d5d1c9
gila_tpg-route-11,gila_tpg,trial: crossbar slices spread over the whole exit channel (7532 overflowed edges at 0.1 derating; 68303 at 0.6/0.45/0.2/0.15); stopped in global routing,,,,7532,,,b97c450
tower_pair-signoff-04,tower_pair,final with port budgets from the routed top (SIGNOFF FAIL; slack only),-0.040,,,0,0,,70e667b
tower_pair-signoff-05,tower_pair,final with setup repaired 0.1 ns past the SDC (SIGNOFF FAIL; slack only),-0.044,,,0,0,,70e667b
tower_pair-signoff-06,tower_pair,final with read-path legs of 3.9 and 4.9 ns (SIGNOFF PASS; 28 passed),0.072,0.000,0.077,0,0,189297,6fc19a3
gila_tpg-route-12,gila_tpg,global route with the table read return and balanced read clocks; antenna repair after it stopped (GRT-0232),0.336,,0.100,217,,,76ebfac
gila_tpg-route-12b,gila_tpg,detailed routing of the 220-edge global route (5976 violations after iteration 10; stopped in iteration 11 by the end of a working day),0.054,0.000,-0.019,220,5976,,9e622a3
gila_tpg-pad-02,gila_tpg,trial: route-12b's repaired global route legalized again with one site of padding (78614 violations after detailed-routing iteration 0; stopped in iteration 1),,,,457,78614,,584accb
gila_tpg-route-13,gila_tpg,detailed routing with one site of padding in every legalization (3005 violations after iteration 14; final report stopped on one cell without VDD),0.048,0.000,0.047,170,3005,,fe449ae
gila_tpg-trim-01,gila_tpg,trial: bank clock trim on route-13's global route before repair (clock check passes; read misses 13 to 11),0.023,0.000,0.047,,,,1df0e36
gila_tpg-route-14,gila_tpg,trial: committed flow with the bank trim from the clock tree to two detailed-routing iterations (118323 and 83233 violations after iterations 0 and 1),0.054,0.000,0.048,191,118323,,3a5a30a
gila_tpg-signoff-04,gila_tpg,sign-off of route-13 (SIGNOFF FAIL; 21 passed; failed grid routing antenna ir drc lvs slack clocks electrical),-0.687,7.417,-0.039,170,3005,455059,5344b51
gila_tpg-slew-01,gila_tpg,trial: slew margin 20% from route-13's global placement to two detailed-routing iterations (88778 and 62217 violations after iterations 0 and 1),0.056,0.000,0.050,0,62217,,64a5cb9
gila_tpg-slew-02,gila_tpg,trial: slew margin 20% and placement density 0.50 (global route overflows; stopped),,,,308,,,64a5cb9
gila_tpg-slew-03,gila_tpg,trial: padding on crossbar and output cells (detailed placement failed DPL-0033); then density 0.45 (stopped before global route),,,,,,,64a5cb9
gila_tpg-ndr-01,gila_tpg,trial: global route of slew-01's clock tree with the clock rules kept and the stock global_route procedure (no overflow),,,,0,,,8771e4c
gila_tpg-route-15,gila_tpg,stopped in the bank clock trim on the global route (FLW-0844: bank 0 port 1 0.673 ns before its read registers with the chain from the nearest gate),,,,0,,,56da4c0
gila_tpg-route-16,gila_tpg,detailed routing with slew margin 20% and clock rules kept (1489 violations after iteration 14 in 3 h 36 min; 454 antenna nets),0.116,0.000,0.032,0,1489,,b834325
gila_tpg-signoff-05,gila_tpg,sign-off of route-16 (SIGNOFF FAIL; 23 passed; failed routing antenna drc lvs slack clocks electrical),-0.782,1.536,-0.072,0,1489,421098,00342f5
gila_tpg-eco-03,gila_tpg,trial: routed-database repair on route-16 to router iteration 3 (slow session setup -0.313 to -0.082 ns; 2859 violations; fast session stopped EST-0104),-0.082,,0.031,,2859,,59cd997
tower_pair-signoff-07,tower_pair,final with the kit's layer map drawing every pin in metal (SIGNOFF PASS; 28 passed; 285 of 285 pins drawn),0.072,0.000,0.077,0,0,189297,164c364
gila_tpg-rc-01,gila_tpg,trial: slow sessions on wire values fitted to sign-off's extraction (setup session stopped GRT-0229 on route-17's global route; ran with the unbuffering move left out),-0.033,,0.047,,,,431d16a
gila_tpg-eco-04,gila_tpg,trial: routed-database repair on route-16 with extraction sessions of its own (slow setup -0.313 to -0.081 ns; hold +0.039 slow and +0.031 fast; 2783 violations after three iterations a session),-0.081,,0.031,,2783,,9121f22
gila_tpg-route-17,gila_tpg,detailed routing with junction blockages and 50 rip-up iterations (475 violations after iteration 14 in 2 h 8 min; 497 antenna nets),0.915,0.000,0.052,0,475,,192f624
gila_tpg-next-01,gila_tpg,trial: flow with setup-only tree repair and port registers to the core's mean on route-17's placement through the repaired global route (no port register over 500 ps at ss),1.065,0.000,0.050,0,,,b8deb56
gila_tpg-signoff-06,gila_tpg,sign-off of route-17 (SIGNOFF FAIL; 23 passed; failed routing antenna drc lvs slack clocks electrical),-0.307,3.707,-0.074,0,475,420300,05bf676
tower_pair-release-03,tower_pair,release bars on the GDS with drawn pin metal (SIGNOFF PASS; 29 passed; survivor 92 listed),0.072,0.000,0.077,0,0,189297,98c985f
gila_tpg-eco-05,gila_tpg,trial: detailed routing again on route-17 (475 to 424 after iteration 8) and the routed-database repair with guides for the repaired nets only (7913 after iteration 0; 545 after iteration 9; stopped) and with antenna diodes among locked cells (1084 diodes; 1876 after iteration 9; stopped),,,,,545,,f227241
tower_pair-signoff-08,tower_pair,sign-off in the rebuild release-1 from an empty build folder (SIGNOFF PASS; 27 passed; lock not applicable in the clone),0.072,0.000,0.077,0,0,189297,1cc1464
tower_pair-release-04,tower_pair,release bars on the rebuild release-1 (SIGNOFF PASS; 29 passed),0.072,0.000,0.077,0,0,189297,1cc1464
gila_tpg-route-18,gila_tpg,detailed routing in the rebuild release-1 from an empty build folder (345 violations after iteration 14 in 1 h 57 min; 487 antenna nets; five feed nets named like their buffers),1.065,0.000,0.050,0,345,,1cc1464
gila_tpg-signoff-07,gila_tpg,sign-off of route-18 in the rebuild release-1 (SIGNOFF FAIL; 15 passed; seven checks stopped on the netlist's clashing names),-0.161,0.623,-0.344,0,345,417728,1cc1464
gila_tpg-preview-01,gila_tpg,trial: sign-off of route-18's final database with the five feed nets renamed in a copy (SIGNOFF FAIL; 22 passed; failed routing antenna drc lvs slack clocks electrical and levels record of the copy),-0.161,0.623,0.016,0,345,417728,1cc1464
gila_tpg-eco-07,gila_tpg,trial: routed-database repair of route-18's renamed copy with sign-off's parasitics (slow session; 168 violations after iteration 14; sign-off SIGNOFF FAIL 21 passed; 2 open nets),-0.057,0.129,,0,168,,9048dc5
gila_tpg-notch-01,gila_tpg,trial: rows above the notch floor ended two sites short of its west edge; placement legal and the floorplan check passes but the global route ended with 75 overflowed gcell edges between banks (GRT-0116); not kept,,,,75,,,720d93a
gila_tpg-cts-02,gila_tpg,trial: heavy clock nets of the register tree split after the tree on the release run's placement; routed and signed off in a scratch folder (no register clock pin over 150 ps at tt at sign-off; worst 134 ps; 370 violations after iteration 14; SIGNOFF FAIL with setup -1.332 ns and hold -0.140 ns at ss; split left off),-1.332,43.34,-0.140,0,370,,f63da25
gila_tpg-eco-08,gila_tpg,trial: routed-database repair of route-18's renamed copy with every repaired net handed to the global router (no open net; 227 violations after iteration 14; sign-off SIGNOFF FAIL 21 passed with hold -0.038 ns at tt),-0.111,0.363,-0.038,0,227,,dc31715
tower_pair-signoff-09,tower_pair,sign-off in the release run of make signoff at fbd34ba (SIGNOFF PASS; 28 passed; lock among them),0.072,0.000,0.077,0,0,189297,fbd34ba
tower_pair-release-05,tower_pair,release bars on the release run (SIGNOFF PASS; 29 passed),0.072,0.000,0.077,0,0,189297,fbd34ba
gila_tpg-route-19,gila_tpg,detailed routing in the release run of make signoff at fbd34ba (345 violations after iteration 14 in 2 h 13 min; 487 antenna nets; as route-18),1.065,0.000,0.050,0,345,,fbd34ba
gila_tpg-signoff-08,gila_tpg,sign-off of route-19 in the release run (SIGNOFF FAIL; 23 passed; failed routing antenna drc lvs slack clocks electrical),-0.161,0.623,0.016,0,345,417728,fbd34ba
gila_tpg-release-01,gila_tpg,release bars on route-19 (SIGNOFF FAIL; 24 passed; failed routing antenna drc lvs slack clocks electrical),-0.161,0.623,0.016,0,345,417728,fbd34ba
gila_tpg-eco-09,gila_tpg,trial: routed-database repair of route-18's renamed copy with new guides only for the 106 nets whose pins changed (135 violations after iteration 14; sign-off SIGNOFF FAIL 21 passed; no open net; hold met),-0.031,0.054,0.013,0,135,,5fccf3e
gila_tpg-cts-03,gila_tpg,trial: clock nets split only where their register clock pins read over 0.18 ns at slow on the release run's placement (13 nets; no delay cell; worst register clock pin 120.7 ps at tt in the clock-tree estimate; the global route stopped with one gcell over capacity by one track: GRT-0116; not routed),,,,56,,,eda73e6
gila_tpg-eco-10,gila_tpg,trial: routed-database repair of route-18's renamed copy with the cells against the notch's west edge moved (slow session stopped after router iteration 12 at 215 violations to free its threads),,,,,215,,c1b24b8
gila_tpg-eco-11,gila_tpg,trial: as eco-10 with buffers on 219 of 270 long nets over 0.9 ns in the slow extraction (slow session stopped after router iteration 12 at 721 violations),,,,,721,,c1b24b8
gila_tpg-eco-12,gila_tpg,trial: as eco-11 with 10 heavy register clock nets split and the clone at its sinks' centre (slow session route 1044 violations after iteration 14; own extraction: setup -0.020 ns and hold -0.443 ns at ss; 322 slew pins; fast session stopped),-0.020,,-0.443,,1044,,c1b24b8
gila_tpg-eco-13,gila_tpg,trial: as eco-12 without the buffers on long nets (slow session route 201 violations after iteration 14; own extraction: setup -0.032 ns and hold -0.140 ns at ss; fast session stopped after router iteration 10 at 290),-0.032,,-0.140,,201,,c1b24b8
gila_tpg-eco-14s,gila_tpg,trial: the slow session of eco-14 alone through the final stage and sign-off in a scratch folder (SIGNOFF FAIL 21 passed; 2 register clock pins over 150 ps; hold -0.019 ns at tt; 134 routing markers),-0.054,0.124,-0.019,0,140,419590,c1b24b8
gila_tpg-eco-14,gila_tpg,trial: routed-database repair of route-18's renamed copy in the chain's form: notch edge cleared and 10 register clock nets split with the clone beside its driver; slow then fast session (82 violations after the fast session's iteration 14; sign-off SIGNOFF FAIL 21 passed: 70 routing markers; 14 DRC; 12 LVS shorts; hold met; 2 register clock pins over 150 ps),-0.052,0.121,0.031,0,82,419670,c1b24b8
gila_tpg-eco-15,gila_tpg,trial: eco-14's slow session alone with a setup margin of 0.2 ns (123 violations after iteration 14; own extraction: setup -0.031 ns and hold +0.008 ns at ss; not signed off),-0.031,0.055,0.008,0,123,,49fedbd
gila_tpg-ant-01,gila_tpg,trial: one fast session of the routed-database repair on eco-14's layout with repair_antennas on the routed wires in a trial copy of eco.tcl (1167 diodes; new guides for all 493 nets; 70 antenna nets after; 591 router violations after iteration 14; stopped after the session),,,0.031,,591,,257e712
gila_tpg-ant-03,gila_tpg,trial: as ant-01 with one diode per violating input and the nets keeping their guides (596 diodes; 199 nets with new guides; 45 router violations after iteration 14; sign-off SIGNOFF FAIL 21 passed: 42 routing markers; 2 DRC; 8 LVS shorts; 125 antenna nets; 2 register clock pins over 150 ps),-0.051,0.102,0.028,0,45,,257e712
gila_tpg-route-20,gila_tpg,detailed routing in make gila_tpg-final of a clean clone of 49fedbd at 8 threads (361 violations after iteration 14 in 2 h 23 min; 527 antenna nets),-1.141,26.145,,0,361,,49fedbd
gila_tpg-eco-16,gila_tpg,routed-database repair in the same make (slow session: 11 clock nets split; 491 nets routed again; 134 violations; fast session: 18 nets; 75 violations; 112 min at 8 threads),-1.262,27.727,0.034,0,75,,49fedbd
gila_tpg-signoff-09,gila_tpg,sign-off of eco-16 in the clean clone (SIGNOFF FAIL 22 passed; failed routing antenna drc lvs slack clocks electrical levels record: 70 routing markers; 17 DRC; 17 LVS shorts; 521 antenna nets; 3 register clock pins over 150 ps),-1.262,27.73,0.023,0,70,,49fedbd
tower_pair-signoff-10,tower_pair,sign-off of the partition built by make gila_tpg-final in the clean clone with the top's router settings (SIGNOFF FAIL 28 passed; failed antenna: 6 nets),0.073,0.000,0.076,0,0,,49fedbd
gila_tpg-ant-04,gila_tpg,trial: a second slow session on ant-03's layout with antenna diodes (137) and 3 sites of padding for the 18 cells at ant-03's 45 router markers (247 nets routed again; 232 violations after iteration 14; 92 antenna nets; sign-off SIGNOFF FAIL 21 passed: 226 routing markers; 35 DRC; 24 LVS shorts; hold +0.026 ns),-0.016,0.031,0.026,0,232,,57c7486
tower_pair-signoff-11,tower_pair,sign-off in make signoff at cdf8925 at 12 threads (SIGNOFF PASS 28 passed; the partition's own antenna repair ran),0.072,0.000,0.077,0,0,,cdf8925
gila_tpg-route-21,gila_tpg,detailed routing in the same make signoff (345 violations after iteration 14 in 2 h 18 min at 12 threads; 93857 after iteration 0 as in route-19),,,,0,345,,cdf8925
gila_tpg-eco-17,gila_tpg,routed-database repair in the same make signoff: slow session (10 clock nets split; 140 violations after iteration 14; setup +0.090 ns and hold +0.051 ns at ss on its own estimate) then fast session (602 antenna diodes; 211 outside their nets' guides; 236 violations after iteration 14),0.090,,0.051,0,236,,cdf8925
gila_tpg-signoff-10,gila_tpg,sign-off in the same make signoff (SIGNOFF FAIL 23 passed; failed routing on 80 shorts between nets; open antenna drc lvs slack clocks electrical: 225 routing markers; 37 DRC; 37 LVS shorts; 109 antenna nets; 2 register clock pins over 150 ps; 540 data pins over 1 ns at ss),-0.085,0.224,0.020,0,225,,cdf8925
