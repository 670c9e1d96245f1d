run,level,stage reached,cells placed,utilization (%),WNS (ps),TNS (ps),hold (ps),overflow,DRC count,area (um2),record
bank-1,rpc_bank,detailed placement,27694,57,-27.0,-3797.5,not timed,not routed,not routed,11518,bank_place_1.rst
bank-2,rpc_bank,detailed placement,23294,56,-4.5,-45.7,not timed,not routed,not routed,10966,bank_place_2.rst
bank-3,rpc_bank,detailed placement,23360,57,-11.4,-251.6,not timed,not routed,not routed,11041,bank_place_2.rst
top-1,rpc_top,repair (detailed placement failed),not measured,not measured,-437.7,-78007.5,not timed,not routed,not routed,not measured,top_place.rst
top-2,rpc_top,detailed placement,29794,74,-397.9,-52237.4,not timed,not routed,not routed,165144,top_place.rst
top-3,rpc_top,detailed placement,29909,74,-388.4,-28034.4,not timed,not routed,not routed,165135,top_place.rst
bank-4,rpc_bank,clock tree (trial),not measured,not measured,not timed,not timed,not timed,not routed,not routed,not measured,bank_cts.rst
bank-5,rpc_bank,clock tree (trial),24156,58,not timed,not timed,not timed,not routed,not routed,11253,bank_cts.rst
bank-6,rpc_bank,GDS (router left 2 markers),28451,59,-5.3,-32.4,0.8,0,2,11593,bank_route.rst
bank-7,rpc_bank,GDS,28997,59,-39.5,-577.7,8.4,0,0,11568,bank_route.rst
top-4,rpc_top,detailed placement and scan stitching,28973,74,-213.9,-6965.6,not timed,not routed,not routed,166120,top_place_4.rst
top-5,rpc_top,detailed placement,28568,74,1.1,0.0,not timed,not routed,not routed,165946,top_place_5.rst
top-5r,rpc_top,global route (detailed route stopped in its second iteration),not measured,74,-97.6 (global route),-3974.2 (global route),-29.2 (global route),0,72227 (router iteration 0),166793,top_route.rst
bank-8,rpc_bank,GDS (routed eco),28909,60,-1.2,-1.2,6.7,0,0,11687,bank_close.rst
bank-9,rpc_bank,GDS (routed eco),29113,60,-22.1,-24.4,6.8,0,0,not measured,bank_grid_9.rst
bank-10,rpc_bank,GDS (routed eco),28870,60,2.3,0.0,7.8,0,0,11699,bank_close_10.rst
top-6a,rpc_top,detailed route (first tree; stopped in iteration 0),28727,68,-240.6 (after repair),not timed,not timed,0,17234 (router iteration 0),not measured,top_route_6.rst
top-6,rpc_top,detailed route (iteration 40 of 64; not ended at the stop),36636,69,-12.1 (global route),-16.1 (global route),-25.3 (global route),0,18 (router iteration 40),166472,top_route_6.rst
bank-10r,rpc_bank,GDS (routed eco from a clean checkout),28870,60,2.3,0.0,7.8,0,0,11699,bank_repro.rst
top-7,rpc_top,GDS (routed; whole sign-off run top.7a),32982,69,-111.7 (routed),-7357.0 (routed),-243.8 (routed; shift),0,0 (router; sign-off drc pass),166217,top_route_7.rst
top-7c,rpc_top,GDS (routed; whole sign-off run top.7c),32929,69,-59.6 (routed),-1925.0 (routed),-240.8 (routed; shift),0,0 (router),166202,top_route_7.rst
top-8,rpc_top,clock tree (every clock buffer to 45 ps; stopped),not measured,not measured,not timed,not timed,not timed,not routed,not routed,not measured,top_close_8.rst
top-8b,rpc_top,global route (output registers moved to their pins; stopped in detailed route),35454 (global route),69,-92.9 (global route; test pins free),-3485.7 (global route; test pins free),13.4 (global route),0,not routed,166884,top_close_8.rst
top-8a,rpc_top,eco round on the routed top-7c (not a flow run),33602,69,-283.0 (routed; sign-off top.a1),-24620.0 (routed; sign-off top.a1),met (shift; sign-off top.a1),0,0 (router),166270 (eco report),top_close_8.rst
top-8c,rpc_top,GDS (routed; release run top.rel8c),33915,69,-74.4 (routed; flow),-3926.2 (routed; flow),1.0 (routed; flow),0,0 (router),166362 (global route),top_close_8.rst
top-8c2,rpc_top,global route failed (GRT-0183 after 49 extra iterations),not measured,not measured,not timed,not timed,not timed,not converged,not routed,not measured,top_close_8.rst
top-8g,rpc_top,placement and global route of the new grid (own run of the grid),not measured,not measured,-123.7 (global route; test pins free),not measured,not measured,0,not routed,not measured,top_grid_8.rst
top-9d,rpc_top,GDS (routed on the new grid; sign-off top.9d stopped before ir and drc),33553,69,-83.0 (routed; sign-off top.9d),-910.3 (routed; flow),8.8 (routed; shift; flow),0,0 (router),166311 (global route),top_close_9.rst
top-9e,rpc_top,GDS (routed on the new grid with table views; sign-off top.9e),33466,69,-52.9 (routed; sign-off top.9e),-910.6 (routed; flow),7.9 (routed; shift; flow),0,0 (router),166322 (global route),top_close_9.rst
top-9f,rpc_top,detailed route (clock rules kept; stopped: resumed from the global route and killed in its third iteration by the kernel's out-of-memory killer with three detailed routes on the machine),33468 (global route),69,-64.1 (global route),-311.9 (global route),7.1 (global route),0,not routed,166311 (global route),top_close_9.rst
top-9e2,rpc_top,GDS (run top-9e's eco database with the threshold step of commit dcb23bc; sign-off top.9e2),33466,69,-27.0 (routed; sign-off top.9e2),-179.3 (routed; sign-off top.9e2),10.7 (routed; func; flow),0,0 (router; wires of run top-9e),166322 (global route),top_close_9.rst
top-9g,rpc_top,GDS (north pins over the channel between banks 4 and 5; clock rules kept; eco stage resumed by make on commit 6adbd00 after three route attempts; sign-off top.9g PARTIAL with slack and electrical open),33359,69,-12.5 (routed; sign-off top.9g),-29.3 (routed; sign-off top.9g),10.7 (routed; sign-off top.9g),0,0 (router),166281 (final),top_close_9.rst
top-9h,rpc_top,global route (request multiplexers moved to their bank pins after global placement; stopped after the global route as worse than top-9g),38642 (global route),not read,-122.5 (global route; first report after repair),-7415.0 (global route; first report after repair),5.0 (global route),0,not routed,not read,top_close_9.rst
top-9i,rpc_top,GDS (copies of the select registers of banks 1 to 3 and 5 to 7 after global placement; eco round with useful skew and slew split of commit 5f8bb25; sign-off top.9i FAIL with 20 passed: slack only on its stale pending row; electrical open on 12 split-buffer inputs),33980,69,+0.7 (routed; sign-off top.9i),0.0 (routed; sign-off top.9i),1.6 (routed; sign-off top.9i; shift FF),0,0 (router),166403 (final),top_close_9.rst
top-9j,rpc_top,eco stage (run top-9g's routed database with the eco round of commit 5f8bb25; first eco route stopped on DRT-1231 after 1 h 43 min; second stopped by hand to free the machine),not read,69,+6.0 (eco estimate before routing),0.0 (eco estimate before routing),10.5 (eco estimate before routing),0,not routed,not read,top_close_9.rst
top-9k,rpc_top,eco stage (run top-9i's routed database with the chained split of commit 4527c55; fill and final stopped: run top-9l takes its eco database on),not read,69,+2.5 (eco report after the threshold step),0.0 (eco report after the threshold step),6.6 (eco report; shift 1.3),0,0 (router),not read,top_close_9.rst
top-9l,rpc_top,"GDS (run top-9k's eco database with the margin stage of commit dc8e7c9: 841 cells to SL for 30 ps of setup margin at the bank pins; sign-off top.9l2 PASS with 29 checks, recorded in runs/signoff.csv; top.9l before it FAIL on a stale pending row and on the bank's release run predating two RTL files)",33972,69,+4.8 (routed; sign-off top.9l2),0.0 (routed; sign-off top.9l2),2.5 (routed; sign-off top.9l2; shift FF),0,0 (router; drc PASS in sign-off top.9l and top.9l2),166401 (final),top_close_9.rst
clean-1,rpc_bank,GDS (make signoff from a clean checkout at commit 26a9de3; stopped once the bank reached GDS so that its views would carry the derates),not read,not read,+0.9 (eco report),0.0 (eco report),not read,not read,not read,not read,clean_build.rst
clean-2,rpc_bank,sign-off (run clean-1's bank with the derated views at commit 1a3dc11; bank's sign-off run SIGNOFF FAIL on ir: VDD_BANK 0.81%; the top stopped in its clock tree stage),not read,not read,not read,not read,not read,not read,not read,not read,clean_build.rst
clean-3,rpc_bank,GDS (M5 straps every 4.32 um at commit 2a4a0e9; eco aborted in OpenSTA and ran again at deb45f6; stopped),not read,not read,-8.4 (eco report),-8.4 (eco report),6.6 (eco report),not read,not read,not read,clean_build.rst
top-10p,rpc_top,global route (probe on run clean-2's bank with the derated views; commit 1a3dc11),33870,69,-106.4 (global route),-1906.9 (global route),14.7 (global route),0,not routed,166375,clean_build.rst
clean-4,rpc_bank,global route (M5 straps from 1.87 um at commit 1deb601; stopped to take the measured clock transitions),not read,not read,not read,not read,not read,not read,not routed,not read,clean_build.rst
clean-5,rpc_bank,global route (run clean-4's stages at commit b4f9c90; stopped: 16 ps worse than run clean-1 at global route),28991,60,-17.5 (global route),-61.3 (global route),13.3 (global route),0,not routed,11713,clean_build.rst
clean-6,rpc_bank,detailed route (a strap pair at two row ends beside data macros at commit 6b522d1; stopped in the route's first optimization iteration with 1493 violations),not read,not read,-5.8 (global route),-5.8 (global route),14.8 (global route),0,not routed,not read,clean_build.rst
clean-7,rpc_bank,"GDS and sign-off (run clean-6 resumed at commit 10f8306, flow of 6b522d1; release-bar sign-off run SIGNOFF PASS with 29 checks, drop 0.60% VDD_BANK and 0.63% VSS)",28893,60,+0.5 (sign-off),0.0 (sign-off),+8.0 (sign-off FF),0,0,11701,clean_build.rst
top-10p2,rpc_top,"eco stage (probe top-10p's global route taken on at eight threads, nice 10, commit 10f8306: detailed route 1 h 13 min with no violation; eco round -12.4 ps and TNS -97.6 ps on its estimate before routing; stopped in the eco's route)",33877 (route),69,-60.8 (routed extraction),-2051.5 (routed extraction),6.7 (routed extraction),0,0,not read,clean_build.rst
clean-7t,rpc_top,"detailed route (run clean-7's top on the bank of run clean-7, commit 10f8306; stopped 22 min into the route for the hold margin change)",34026 (global route),69,-56.8 (global route),-612.1 (global route),8.1 (global route),0,not routed,not read,clean_build.rst
h_rep,rpc_top,repair (probe: run clean-7's tree database with a hold margin of 8 ps at four threads; 338 cells fewer),33077 (repair),69,-284.1 (repair),-3728.2 (repair),5.0 (repair),not routed,not routed,166252,clean_build.rst
clean-8,rpc_top,detailed route (make signoff resumed at commit fd54dcd: hold margin 8 ps before routing; the bank's release-bar sign-off run again SIGNOFF PASS),33628 (global route),69,-57.3 (global route),-1000.8 (global route),8.0 (global route),0,not routed,not read,clean_build.rst
clean-9,rpc_bank,"GDS and release-bar sign-off SIGNOFF PASS, 29 checks (make signoff from a clean checkout on a new machine with an empty cache, commit 929745f; every sign-off figure equal to run clean-7's: setup +0.471 ps, hold +8.0 ps, drop 0.597% VDD_BANK and 0.628% VSS, 44.813 mW)",28893 (global route),60,0.2 (eco),0.0 (eco),8.0 (eco),0,0,20149.6,clean_build.rst
h_drt,rpc_bank,"detailed route (probe: run clean-9's global route database routed again at eight threads, nice 10, commit 929745f; 1 h 48 min against 3 h 12 min at four; database equal byte for byte)",28893 (global route),60,not timed,not timed,not timed,0,0,20149.6,clean_build.rst
clean-9t,rpc_top,"global route (run clean-9's top on the bank of run clean-9, commit 929745f; repair stage equal to run clean-8's; ended by the session's stop)",33070 (repair),69,-284.1 (repair),-3728.2 (repair),5.0 (repair),not routed,not routed,not read,clean_build.rst
clean-10,rpc_bank,"GDS and release-bar sign-off SIGNOFF PASS, 29 checks (make signoff-bank-run from a clean checkout on a new machine with an empty cache, commit 14a4639; routed database equal byte for byte to run clean-9's; every sign-off figure equal: setup +0.471 ps, hold +8.0 ps, drop 0.628%, 44.813 mW)",28893 (global route),60,0.2 (eco),0.0 (eco),8.0 (eco),0,0,20149.6,clean_build.rst
clean-10t,rpc_top,"eco stage (the top of the mended ring command registers, commit eb1c362, on run clean-10's bank; global route 54 ps worse than run clean-8's; routed with no violation; eco route started again after DRT-1231 when the session ended)",33439 (global route),69,-47.1 (eco repair on the routed extraction),-1858.5 (eco repair),8.1 (global route),0,0 (router),not read,clean_build.rst
clean-11,rpc_top,"make signoff to its end (commit 64ca7c8 on run clean-10's clone: eco stage again with the shift step's guard and chains of skew buffers); top SIGNOFF FAIL on slack (-41.6 ps), clocks (port skew 68.4 ps over 47.2), electrical (3 slew pins); flat timing FAIL; bank SIGNOFF PASS",33948 (eco probe),69,-43.7 (routed eco round),-1095.9 (after threshold swaps),3.6 (routed eco round),0,0 (router),not read,clean_build.rst
clean-12,rpc_bank,"GDS and release-bar sign-off SIGNOFF PASS, 29 checks (make signoff-bank-run from a clean checkout on a new machine with an empty cache, commit 47ad5be; every sign-off figure equal to run clean-10's: setup +0.471 ps, hold +8.0 ps, drop 0.628%, 44.813 mW)",28893 (global route),60,0.2 (eco),0.0 (eco),8.0 (eco),0,0,20149.6,clean_build.rst
clean-12t,rpc_top,"GDS (commit 97623fe on run clean-12's bank; eco stage again at f464e40 in a new clone: routed in one attempt, 1 h 1 min, no violation; routed round -199.4 ps behind a hold cell that drove a long wire, shift-mode hold -25.8 ps; no own check, flat timing or sign-off run)",33401 (global route),69,-199.0 (final),-5547.4 (final),6.7 (final; shift -25.8 on the routed round),0,0 (router),not read,clean_build.rst
clean-13,rpc_top,"GDS (commit 7093cb1: eco stage on run clean-12's routed database with hold cells at their loads, two rounds and skew at 40 ps of output setup; both eco routes with no violation)",33784 (final netlist),69,-5.0 (final),-24.0 (final),10.0 (final; shift 5.6 on the routed round),0,0 (router),not read,clean_build.rst
clean-14,rpc_bank,"GDS and release-bar sign-off SIGNOFF PASS, 29 checks (stages by make in main's checkout on a new machine with an empty cache, commit 7d60cf0; every sign-off figure equal to run clean-12's: setup +0.471 ps, hold +8.0 ps, drop 0.628%, 44.813 mW)",28893 (global route),60,0.2 (eco),0.0 (eco),8.0 (eco),0,0,20149.6,clean_build.rst
clean-14t,rpc_top,"detailed route, running when recorded (commit 101e20d; every stage from synthesis on run clean-14's bank; tree repair and global route equal to run clean-12's)",not read,not read,-82.7 (global route),-844.6 (global route),8.0 (global route),0,not read,not read,clean_build.rst
clean-15,rpc_bank,"GDS and release-bar sign-off SIGNOFF PASS, 29 checks (commits 1de3de8 and 4955f80: the mirroring step in a session of its own, the eco's least gain; stages by make in main's checkout on a new machine with an empty cache; placement to tree repair equal byte for byte and the routed DEF equal in a second clone at a longer path; setup +2.843 ps, hold +7.8 ps, drop 0.622%, 44.832 mW)",28953,60,2.8 (eco),0.0 (eco),7.8 (eco),0,0,20149.6,clean_build.rst
clean-15t,rpc_top,"global route, running when recorded (commit 4955f80 on run clean-15's bank; every stage from the floorplan again on the new views; place stage -14.7 ps with clocks ideal, 12,690 cells mirrored in the step's own session)",not read,not read,-320.7 (tree repair),-5580.8 (tree repair),6.7 (tree repair),not read,not read,not read,clean_build.rst
clean-16t,rpc_top,"eco stage, running when recorded (make signoff of commit 2b9a9c9 in run clean-15's folder: bank SIGNOFF PASS again; the top's global route from run clean-15's tree repair, detailed route 2 h 50 min to no violation; place to tree repair equal byte for byte in a second clone at a longer path)",not read,not read,-54.8 (routed; -44.2 after eco round 1's steps on the extraction),-3424.8 (routed),-7.3 (routed),0,0,not read,clean_build.rst
