run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells
flow-02-synth,cc82df9,synthesis,,,,,,762741,32212
flow-03-place,cc82df9,detailed place,-0.249,-2.135,,3.6%,,,
flow-04-place,12f2946,detailed place,0.010,0.000,,,,895777,49189
flow-05-place,12f2946,detailed place,-0.016,-0.016,,,,,
flow-06-place,12f2946,detailed place,-0.208,-0.990,,3.9%,,908517,49241
backend-01-cts,09fa69c,clock tree,-0.800,-5.692,-0.463,,,1060237,55107
backend-02-grt,09fa69c,global route,-0.702,-3.333,-0.064,0,,,
ci-place,fb3f143,detailed place,-0.073,-0.268,,,,,
backend-03-drt,09fa69c,detailed route (stopped unfinished),,,,,36615,,
backend-05-cts,fb13369,clock tree,0.042,0.000,0.037,,,1014660,52101
backend-05-grt,fb13369,global route,-0.081,-0.423,-0.094,0,,1036010,53553
backend-05-drt,bf5982f,detailed route,,,,,39,1042330,54115
signoff-01,c4f35af,sign-off (full run),-2.470,-61.91,-2.131,,5,1042330,54115
signoff-02,8e9bca0,sign-off on signoff-01 layout after ECO (DRC unfinished),-1.069,-7.72,-2.206,,,,
signoff-03-grt,0cda464,global route after repair (clean clone),-2.328,-76.63,-0.739,0,,,
signoff-03-drt,0cda464,detailed route (clean clone),,,,,45,,
backend-07-eco1,ec1c135,ECO round 1 on signoff-03's routed database,-2.937,-221.32,-0.081,,19,,
signoff-04,61e3891,sign-off (full run; layout of backend-07-eco1),-2.937,-221.3,-0.452,,2980,1077290,
backend-09-noedit,160486a,detailed route with no edit on the release routed database (4 passes),,,,,11,,
backend-09-eco-route,41012e3,ECO round 1 on signoff-03's routed database with the trunks routed again,-0.662,-2.866,0.041,,47,,
backend-11-place,d5d90a5,detailed place (frozen RTL 5c4e1d1),-0.196,-0.762,-0.597,,,,
backend-11-cts,d5d90a5,clock tree after repair,-0.534,-8.068,0.014,,,,
backend-11-grt,355c53f,global route before repair,-3.914,-386.03,-0.943,8,,,
backend-11-grt-repair,355c53f,global route after repair and reroute,-3.847,-49.64,-0.517,0,,,
backend-10-base,d5d90a5,clock tree only (release placement),-0.534,-8.068,0.014,,,,
backend-10-balance,a42c053,clock tree only (release placement),-0.593,-9.675,0.013,,,,
signoff-04e,61e3891,sign-off layout checks on backend-09's ECO layout,-0.662,-2.865,-0.339,,1,,
backend-12-place,53469f5,detailed place (frozen RTL 5c4e1d1),-0.196,-0.762,-0.597,,,,
backend-12-cts,53469f5,clock tree after repair,-0.534,-8.068,0.014,,,,
backend-12-grt,53469f5,global route before repair,-3.914,-386.03,-0.943,8,,,
backend-12-grt-repair,53469f5,global route after two repairs and full routes,-1.623,-24.09,-0.882,0,,,
backend-12-drt,53469f5,detailed route with antenna round,,,,,56,,
backend-12-eco,53469f5,ECO round 1 on extracted parasitics,-1.702,-12.97,0.012,,38,,
signoff-05,53469f5,full sign-off run of make signoff on the frozen RTL,-1.702,-12.97,-0.324,,1,1100520,57075
signoff-05g,fe68912,sign-off gatesim only on signoff-05's build after the pending row's removal (22 of 22 pass),,,,,,,
eco2,e9590e0,trial ECO round 2 on signoff-05's layout with buffers beside unresizable drivers (160 buffers; extraction after),-2.375,-44.94,-0.111,,43,,
eco3,c3bf520,trial ECO round 2 on signoff-05's layout with buffers only on missing outputs at the pin (43 buffers; extraction after),-0.962,-6.09,-0.109,,40,,
grid,f2c37bf,trial global route of the first narrow-stack grid (feeds over the macros) on signoff-05's synthesis; 16 trunk rules given up; after two repairs -1.254/-19.9 hold -0.633,-1.709,-125.8,-0.915,0,,,
grid5,f2c37bf,trial global route of the final grid less the edge pairs on grid's tree database; 1 trunk rule given up,-1.672,-128.2,-0.857,0,,,
gateclone-900,HEAD,trial tree stage on signoff-05's placement with wide clock gates cloned by cluster (36 gates / 335 copies); clk skew 1.459 ns on the placement estimate (baseline 1.201),-0.309,-6.39,-0.019,,,,
gateclone-1500,HEAD,trial tree stage as gateclone-900 with a 1500 um threshold (15 gates / 133 copies); clk skew 1.679 ns,-0.150,-1.91,+0.012,,,,
signoff-06,4e8b095,full sign-off run of make signoff with the new grid and the registered signature read (routing antenna ir drc lvs clean),-2.143,-9.364,-0.149,0,0,1097707,41011
grt-full-8d864c7,08a8387,global route of the first signoff-07 attempt (sibling leaves of 62620c8); second repair pass routed in full,-2.408,-15.750,-0.620,0,,,
grt-incr-t,5f69f0e,trial global route on the same tree (4 threads); repair passes after the first full route routed incrementally,-0.694,-3.744,-0.808,0,,,
signoff-07-grt,5f69f0e,global route of the signoff-07 build (leaf buffers below the leaf where the parent is full; incremental passes),-0.438,-4.625,-0.477,0,,,
signoff-07,4c0771e,full sign-off run (restitched scan; cut clock leaves; incremental global-route passes; 6 detailed-route passes; ECO with registers free; one round),-0.253,-2.523,-0.070,0,12,1120396,41011
signoff-08-place,49fb952,detailed place (make signoff from an empty folder),-0.093,-0.731,-0.589,,,,
signoff-08-grt,ca672f3,global route after repair (mixed tree nets cut),-1.012,-7.835,-0.295,0,,,
signoff-08-drt,ca672f3,detailed route (six passes and one antenna round) and extraction before the ECO,-0.888,-3.928,-0.229,,368,,
backend-17-eco-trial,c3f0558,ECO on signoff-07's routed database with setup buffers and two rip-up rounds (ECO's own extraction),-0.045,-0.051,0.031,,55,,
backend-17-eco-trial-signoff,c3f0558,signoff run --only slack electrical clocks on the trial's database,-0.075,-0.075,-0.069,,,,
backend-17-cts-pclk,f857004,clock tree only on signoff-08's placement with the pclk tree out of the leaf cut (pclk skew 0.648 ns at slow on placement parasitics; signoff-08 0.771),,,,,,,
backend-18-grt-slew-limit,5a098f4,global route repair on signoff-08's unrepaired route with the 1.0 ns slew limit (signoff-08: -1.012 / -7.835 / -0.295),-0.281,-3.635,-0.326,0,,,
backend-18-eco-hold-placement,5a098f4,ECO on signoff-08's routed database with the hold repair on placement estimates (ECO's own extraction; before -0.888 / -0.229),-0.248,-0.336,0.021,,55,,
backend-18-grt-m4-macros,5a098f4,global route repair on signoff-09's tree with Metal4 over the macros reduced by 0.5 (rejected; signoff-09 -0.281 / -3.638 / -0.326),-0.644,-14.397,-0.892,0,,,
signoff-09-grt,5a098f4,global route and repair (fitted parasitics),-0.281,-3.638,-0.326,0,,,
signoff-09-route,5a098f4,detailed route (14 passes),,,,,172,,
signoff-09-eco,5a098f4,ECO round 1 (own extraction after; 419 hold buffers),-0.022,-0.032,0.003,,12,,
signoff-09,5a098f4,sign-off run (SIGNOFF FAIL 22 passed; clocks and electrical failed only on their pending rows),-0.068,-0.170,-0.010,,1,1156370,59542
backend-19-eco2,422e87f,second ECO round on signoff-09's routed database (ECO's own extraction after),0.003,0.000,0.037,,0,,
backend-19-eco2-signoff,422e87f,signoff run on the second round's result (routing drc lvs clean; failed only on pending rows and the clone's old record),-0.009,-0.009,0.033,,0,1158652,59682
backend-19-eco3-advance,16ffedb,third ECO round with SRAM clock advance buffers to buf_8 (ECO's own extraction after),-0.000,-0.000,0.042,,0,,
backend-19-eco3-advance-signoff,16ffedb,signoff run on the third round's result (routing drc lvs clean; failed only on pending rows),-0.005,-0.009,0.035,,0,1159821,59750
backend-20-clock-groups,fe28114,clk arrival by clock gate on signoff-09's sign-off database (reading only; registers 1.879 to 2.897 ns),,,,,,,
backend-21-eco4-setup-margin,b61c294,third ECO round on backend-19's second-round database with ECO_SETUP_MARGIN 0.05 (ECO's own extraction after),-0.014,-0.014,0.030,,0,,
backend-21-eco4-setup-margin-signoff,b61c294,signoff run on that result (routing drc lvs clean; failed only on pending rows),-0.007,-0.007,0.027,,0,,
backend-21-eco6-retap,2ddbf30,two ECO rounds with the SRAM advance re-tap on eco4's result (ECO's own extraction after),0.055,0.000,0.038,,0,,
backend-21-eco6-retap-signoff,2ddbf30,signoff run on that result (slack routing drc lvs failed only on their pending rows),0.055,0.000,0.034,,0,,
signoff-10-grt,b61c294,global route and repair (fitted parasitics),-0.382,-3.785,-0.323,0,,,
signoff-10-route,b61c294,detailed route,,,,,142,,
signoff-10-eco1,b61c294,ECO round 1 (own extraction after; 70 hold buffers),-0.138,-1.506,-0.083,,1,,
signoff-10-eco2,b61c294,ECO round 2 (own extraction after),-0.095,-1.089,-0.035,,0,,
signoff-10,b61c294,sign-off run (SIGNOFF FAIL 24 passed; lvs failed only on its pending row),-0.117,-1.778,-0.024,,3,1159672,59775
signoff-11,721f1ed,make signoff with the SRAM advance re-tap on signoff-10's stage databases: ECO round 1's incremental global route congested and its detailed route stopped (DRT-0352); no sign-off,,,,,,,
signoff-11-eco3-retap,f30b47a,third ECO round with the SRAM advance re-tap on signoff-10's result; signoff run (routing drc slack failed only on their pending rows; lvs record pass),0.038,0.000,0.034,,0,,
signoff-12-grt,a7afb76,global route and repair (fitted parasitics),-0.281,-3.635,-0.326,0,,,
signoff-12-route,a7afb76,detailed route,,,,,229,,
signoff-12-eco1,a7afb76,ECO round 1 (own extraction after; 43 hold buffers),-0.296,-6.578,-0.193,,0,,
signoff-12-eco2,a7afb76,ECO round 2 (own extraction after; 9 hold buffers),-0.190,-4.003,0.047,,0,,
signoff-12-eco3,a7afb76,ECO round 3 with the SRAM advance re-tap (4 re-taps; the flow's final report after),0.09,0.000,,,0,,
signoff-12,a7afb76,sign-off run within make signoff (SIGNOFF PASS 28 passed),0.050,0.000,0.037,,0,1160537,59814
signoff-12-release,2475b02,release run (signoff run --release) on signoff-12's build from the main checkout (SIGNOFF PASS 30 passed; lock and record pass),0.050,0.000,0.037,,0,1160537,59814
backend-22-pclk-spread-skip,75a695f,tree stage with CTS_SPREAD_SKIP_PCLK=1 on signoff-12's placement (trial; pclk skew 0.648 ns on the placement estimate against 0.771 for signoff-12's tree; clk 1.310 unchanged),-0.720,-3.151,-0.056,,,,
backend-23-scan-groups,6f65c45,detailed place with the scan chains ordered by clock group (685 groups; 683 delay cells of 11153 um2 on the links between groups),-0.161,-1.257,,,,935173,50483
backend-25-repeat-place,a7afb76,placement to unrepaired global route run again from signoff-12's floorplan on this machine at 11 threads (DEF identical to signoff-12's at every stage; the global route repair's second antenna round parted: 26 against 27 violations),-0.281,-3.635,-0.326,,,,
backend-25-repeat-route,a7afb76,detailed route run again from signoff-12's repaired global route at 11 threads (markers and DEF identical to signoff-12's),,,,,229,,
signoff-13-stopped,04c57b9,make signoff from an empty build; tree stage -0.588 ns; the global route repair's full reroute stopped on GRT-0183 (clknet_3_1_0_u_src_ingress.stage_clk) with no retry,-0.588,-2.765,0.003,,,,
backend-24-clock-tiles,a2e7328,tree stage with CTS_TILE_TREE=1 on signoff-12's placement (trial; check-clock on placement estimate: clk skew 0.703/0.542/0.435 ns against 1.287/1.125/1.013 for signoff-12's tree; pclk 0.187 against 0.755; setup lost on gate enables),-2.221,-29.107,-0.049,,,,
backend-24-clock-tiles-grt,60e26a1,global route and repair of the tile tree on signoff-12's placement (trial; routed again after EST-0005; check-clock on global routes: clk 0.593/0.378/0.255 ns and pclk 0.220/0.133/0.093 ns all passing; insertion 2.483 ns),-0.433,-8.536,-0.086,,,,
backend-25-repeat-grt-repair,60e26a1,global route repair run twice at 2 threads from signoff-12's unrepaired route with the antenna repair on one thread (both DEFs identical to signoff-12's repaired route),,,,,,,
signoff-13-grt-stop,a2e7328,make signoff from an empty build; the global route repair stopped on EST-0005 after its antenna repair (resumed from the global route at 7ed2752),,,,,,,
signoff-13,7ed2752,sign-off run within make signoff (resumed from the global route; SIGNOFF FAIL: port_buffers scan_in[3]; hold in shift at fast -0.049 ns),0.050,0.000,-0.049,,0,,
backend-26-tile-v5,bd96e25,tile tree v5 on a placement of b528605 (trial; global route repair; check-clock on global routes: clk 0.549/0.361/0.257 ns and pclk 0.130/0.080/0.059 ns all passing; insertion 2.246 ns; setup lost on gate enables and CRC paths),-0.535,-11.9,-0.188,,,,
signoff-14,61770c9,make signoff from an empty build (SIGNOFF FAIL: hold at fast -0.014 ns on host_data[71] in every mode; parasitics/power/IR stopped on an ECO buffer named after a bus pin; check-clock clk 0.914 ns at slow; trunk and scan pass),0.086,0.000,-0.014,,0,1174405,60818
backend-27-tile-v9,fb8d8b9,tile tree v9 on a placement of b528605 (trial; global route repair; check-clock on global routes: clk 0.511/0.334/0.233 ns and pclk 0.131/0.080/0.059 ns all passing; insertion 2.287 ns; worst path bitmap macro 0 read),-0.069,-0.181,-0.111,,,,
signoff-15,fbee814,make signoff from an empty build with its ECO from 423f418 (three make calls; SIGNOFF FAIL: routing/DRC/LVS shorts over stripe bank 0 slice 0 on peer_data port nets; hold +0.108 ns and setup +0.042 ns meet the margins; check-clock clk 1.103 ns and insertion 3.090 ns at slow),0.042,0.000,0.108,,3,1179411,61213
signoff-16,ffe3cac,make signoff from an empty build (flow of 4d3ebd6 through the detailed route; routing/DRC/LVS clean; SIGNOFF FAIL only on six stale pending rows, SIGNOFF PASS from the main checkout at 88574b5 with its own rows and record; hold +0.076 ns and setup +0.106 ns meet the margins; check-clock clk 0.897 ns and insertion 3.026 ns at slow),0.106,0.000,0.076,,0,1173507,60762
signoff-17,710d341,make signoff from an empty build in one make call (TopMetal2 pairs 5 um apart for TM2.bR; routing/DRC/LVS clean; SIGNOFF PASS with the lock compared; check-topmetal2 0 markers; hold +0.074 ns (shift) and setup +0.108 ns meet the margins; check-clock clk 0.974 ns and insertion 3.022 ns at slow),0.108,0.000,0.074,,0,1172502,60701
signoff-18,c306d9e,make signoff from an empty build in one make call (tree stage delay trim flow/cts_trim.tcl; routing/DRC/LVS clean; SIGNOFF PASS with the lock compared; check-clock insertion 2.804 ns at slow (3.0 ns limit) and clk skew 0.890 ns at slow; hold +0.119 ns (shift) and setup +0.102 ns meet the margins),0.102,0.000,0.119,,0,1166356,60363
