run,level,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc_count,cell_area_um2,utilization_pct,placed_cells,record
slice_synth_1,zfe_slice,synthesis,,,,,,1850.8,,13452,
top_synth_1,zfe_top,synthesis,,,,,,3889.3,,29701,
slice_place_1,zfe_slice,placed,-48.8,-1677.2,,not routed,not run,2162.7,53.80,,slice_place_1.rst
slice_place_2,zfe_slice,placed,2.6,0.0,-2.3,not routed,not run,2162.3,53.80,14408,slice_place_1.rst
slice_place_3a,zfe_slice,placed,-194.2,-142382.2,18.2,not routed,not run,2266.5,54.32,14419,slice_place_3.rst
slice_place_3,zfe_slice,placed,-0.8,-0.8,29.6,not routed,not run,2216.5,54.07,13951,slice_place_3.rst
slice_place_4,zfe_slice,placed,-14.7,-27.0,31.8,not routed,not run,2219.1,54.08,13980,
slice_place_5,zfe_slice,placed,-6.3,-53.0,10.2,not routed,not run,2198.8,53.98,13786,top_place_1.rst
top_place_1,zfe_top,placed,-1313.6,-1907719.9,38.1,not routed,not run,,,,top_place_1.rst
top_place_2,zfe_top,placed,-291.1,-59963.7,12.0,not routed,not run,4687.8,,32482,top_place_2.rst
top_place_3,zfe_top,placed,-316.4,-99060.2,10.6,not routed,not run,4612.1,,31844,top_place_2.rst
top_place_4,zfe_top,placed,-82.4,-1091.9,11.7,not routed,not run,3153.1,,19565,top_place_4.rst
top_place_5,zfe_top,placed,-108.3,-256.5,10.2,not routed,not run,3104.0,,19230,top_place_4.rst
top_place_6,zfe_top,placed,-2.4,-2.4,9.6,not routed,not run,3095.4,,19180,top_place_4.rst
top_place_7,zfe_top,placed,-58.5,-248.1,11.1,not routed,not run,3120.4,,19462,top_place_7.rst
top_place_8,zfe_top,placed,-83.1,-155.0,8.6,not routed,not run,3124.5,,19479,top_place_7.rst
slice_place_6,zfe_slice,placed,-1.2,-1.2,9.9,not routed,not run,2175.8,53.87,13512,
top_place_9,zfe_top,placed,-255.3,-483.2,9.0,not routed,not run,3168.4,,19705,top_place_7.rst
top_place_10,zfe_top,placed,-281.5,-536.8,11.1,not routed,not run,3169.6,,19714,top_place_10.rst
top_place_11,zfe_top,placed,-307.4,-64482.4,10.9,not routed,not run,3191.3,,19779,top_place_10.rst
top_place_12,zfe_top,placed,-57.5,-91.6,9.7,not routed,not run,3189.7,,19721,top_place_10.rst
top_place_13,zfe_top,placed,-10.2,-25.8,9.5,not routed,not run,3187.8,,19705,top_place_10.rst
top_place_14,zfe_top,placed,-12.4,-38.9,8.6,not routed,not run,3189.1,,19671,top_place_10.rst
slice_route_1,zfe_slice,routed (sign-off),-3.5,-9.8,5.1,0,0,2433.1,55.16,16000,slice_route_1.rst
slice_route_2,zfe_slice,routed (sign-off),28.1,0.0,-7.4,0,0,2401.9,55.00,15340,slice_route_2.rst
slice_route_3,zfe_slice,routed (sign-off),26.3,0.0,-2.6,0,0,2410.5,55.05,15457,slice_route_2.rst
slice_route_4,zfe_slice,routed (sign-off),29.4,0.0,8.8,0,0,2569.0,55.85,17631,slice_route_2.rst
slice_route_5,zfe_slice,routed (sign-off),25.3,0.0,5.1,0,0,2431.9,55.16,15751,slice_route_2.rst
slice_route_6,zfe_slice,routed (sign-off),26.3,0.0,4.9,0,0,2412.7,53.78,15500,slice_route_6.rst
top_route_1,zfe_top,routed (sign-off),-322.2,-52200.0,-447.9,0,0,3905.3,81.43,23764,top_route_1.rst
slice_route_7,zfe_slice,routed (sign-off),23.9,0.0,4.9,0,0,2419.2,53.81,15568,slice_route_7.rst
top_route_2,zfe_top,routed (sign-off timing only),-24.2,-83.4,-151.8,0,,3603.2,,23025,top_route_2.rst
slice_route_8,zfe_slice,routed (sign-off),5.9,0.0,6.7,0,0,2412.4,53.78,15498,slice_route_8.rst
top_route_3,zfe_top,routed (sign-off timing),-38.2,-70.6,-113.0,0,,3753.4,,25116,top_route_3.rst
top_eco_1,zfe_top,ECO on top_route_3 (sign-off timing),-40.9,-212.4,-50.7,0,,4003.3,,27565,top_route_3.rst
top_route_4,zfe_top,routed (sign-off timing),-45.8,-157.3,-106.1,0,,3818.5,,25632,top_route_4.rst
top_route_5,zfe_top,routed (sign-off timing),-53.3,-8125.0,-43.4,0,,3959.6,,25594,top_route_4.rst
release_1,zfe_slice,make signoff from a clean checkout of f6faee1 (sign-off),5.9,0.0,6.7,0,0,2412.4,53.78,15498,release_1.rst
release_1,zfe_top,make signoff from a clean checkout of f6faee1 (sign-off),-38.2,-70.6,-113.0,0,0,3753.4,,25116,release_1.rst
top_route_6,zfe_top,routed with hold ECO (sign-off),-45.8,-344.0,-45.2,0,0,3880.6,,25273,top_route_6.rst
release_2,zfe_slice,make signoff from a clean checkout of a7efe23 (sign-off),5.9,0.0,6.7,0,0,2412.4,53.78,15498,release_2.rst
release_2,zfe_top,make signoff from a clean checkout of a7efe23 (sign-off),-45.8,-344.0,-45.2,0,0,3880.6,,25273,release_2.rst
top_route_7,zfe_top,one core trunk; routed with hold ECO (sign-off slack only),-16.8,-76.4,-56.2,0,,3910.8,,25164,top_route_7.rst
top_route_8,zfe_top,one core trunk; routed with hold ECO (sign-off slack only),-21.8,-36.8,-37.2,0,,3862.1,,25761,top_route_7.rst
top_route_9,zfe_top,one core trunk; routed with hold ECO (sign-off),-20.9,-51.0,-1.1,0,48,3873.1,,25906,top_route_7.rst
top_route_10,zfe_top,one core trunk; wide wires at a legal width; routed with hold ECO (sign-off),-22.6,-46.5,-1.8,0,0,3872.8,,25897,top_route_7.rst
top_route_11,zfe_top,clock trim and useful skew before the hold ECO; trim ECO; routed (sign-off slack only),8.6,0.0,-6.7,0,,3875.5,,25917,top_route_11.rst
top_route_12,zfe_top,top_route_11 with more hold behind new clock cells (sign-off),7.5,0.0,2.3,0,0,3878.2,,25954,top_route_11.rst
release_3,zfe_slice,make signoff in a clone built from empty; flow of e3bd32c at ed26018 (sign-off),5.9,0.0,6.7,0,0,2412.4,53.78,15498,release_3.rst
release_3,zfe_top,make signoff in a clone built from empty; flow of e3bd32c at ed26018 (sign-off),7.5,0.0,2.3,0,0,3878.2,,25954,release_3.rst
top_route_13,zfe_top,slice views with the delivered clock slew and earliest arcs at TT and FF; gate trim; hold ECO at SS TT FF in two passes (sign-off slack),9.5,0.0,1.0,0,,3884.2,,25962,top_route_13.rst
top_route_14,zfe_top,top_route_13 from its routed database with the phase-input trim in test (sign-off),10.6,0.0,3.1,0,0,3883.5,,25968,top_route_13.rst
slice_route_9,zfe_slice,measured port budgets and a hold budget on con_*; from an empty build/ (flow's final report; sign-off failed clocks on a stray leaf's slew),6.9,0.0,4.1,0,0,2418.4,,15593,slice_route_9.rst
slice_route_10,zfe_slice,slice_route_9's placement from the tree step with far sinks split from their leaves (sign-off),5.5,0.0,2.6,0,0,2419.4,53.81,15596,slice_route_9.rst
top_route_15,zfe_top,slice_route_10's views; chains stitched by place (flow's final report; not signed off),-1.2,-1.2,3.0,0,,3879.4,,25587,top_route_15.rst
top_route_16,zfe_top,chains kept to their clock groups (flow's final report; sign-off failed clocks on one leaf's slew),13.9,0.0,3.2,0,,3780.8,,24425,top_route_15.rst
top_route_17,zfe_top,leaves split where sinks stood over 45 um from their tree buffer (flow's final report; its sign-off run was cut off by a machine shutdown),10.7,0.0,2.9,0,,3817.2,,24748,top_route_15.rst
release_4,zfe_slice,make signoff in a fresh clone from an empty build/ on a new machine; flow of 25a58d6 (sign-off),5.5,0.0,2.6,0,0,2419.4,53.81,15596,release_4.rst
release_4,zfe_top,make signoff in the same clone (sign-off: every check but record; the recorded figures were those of top_route_14),10.7,0.0,2.9,0,0,3817.2,,24748,release_4.rst
top_route_18,zfe_top,release_4's top with late clock leaves given the faster flavor in the trim ECO (sign-off),10.7,0.0,2.9,0,0,3817.2,,24748,top_route_18.rst
release_5,zfe_slice,make signoff in a fresh clone from an empty build/; flow of 414fb11 (sign-off),5.5,0.0,2.6,0,0,2419.4,53.81,15596,release_5.rst
release_5,zfe_top,make signoff in the same clone; the flow of top_route_18 with a detailed routing of its own (sign-off),2.5,0.0,3.4,0,0,3817.2,,24748,release_5.rst
release_6,zfe_slice,release 1.2's slice rebuilt from 414fb11 by git archive in a fresh clone; equal byte for byte to release_5's (signoff --release),5.5,0.0,2.6,0,0,2419.4,53.81,15596,release_6.rst
release_6,zfe_top,functional ECO on release 1.2's rebuilt top: patch stopped on DRT-1231 in its incremental detailed route (not signed off; no figures),,,,,,,,,release_6.rst
release_7,zfe_slice,release 1.2's slice rebuilt from 414fb11 in a fresh clone; signoff run and --release PASS,5.5,0.0,2.6,0,0,2419.4,53.81,15596,release_7.rst
release_7,zfe_top,functional ECO of release 1.3 on release 1.2's rebuilt top (sign-off; routing check fails with 91 spacing violations),0.8,0.0,3.1,0,91,3819.7,,24734,release_7.rst
eco_route_1,zfe_top,ECO patch route on the working rebuild of release 1.2 with held patches; checker in a new session finds 94 markers naming a routed net (no sign-off; no timing figures),,,,,94,,,,eco_route_1.rst
eco_route_2,zfe_top,"ECO route trials on the working rebuild of release 1.2: no net held, the stopping pins' nets routed, the wide-wire rule at layer spacing, and a second route of the checker's markers' nets with an obstruction; the checker then finds no marker with a routed net (no sign-off; no timing figures)",,,,,0,,,,eco_route_2.rst
release_8,zfe_top,"functional ECO of release 1.3 with the route of record eco_route_2 on the release clone, to GDS and views; make signoff: top SIGNOFF FAIL on lvs (3 shorts), routing (43) and drc (29 markers) beside the wide-wire rule's nets, 28 checks pass; slice SIGNOFF PASS and --release PASS",10.0,,3.1,,43,3819.4,,,release_8.rst
eco_route_3,zfe_top,"wide-wire rule after the ECO's routes: DEF check at drawn widths and spacing tables finds 72 shapes on 24 nets and lost tapers on 22 nets in release run 8's top, none in release 1.2's; repair stage trials (make stops after the checker's second routes; a scratch trial routing both sides passes the check and the router's checker; no sign-off)",,,,,,,,,eco_route_3.rst
release_9,zfe_top,"release 1.3 top laid out from its RTL at 6e04f49 (hold ECO, trim, finish); fails setup and hold in the flow; sign-off verdict not read (session ended)",-348.0,,-74.8,,0,4337.9,,,release_9.rst
release_10,zfe_top,"release 1.3 top laid out from its RTL at ae1bbab (flow of a6c1e37); make signoff: top SIGNOFF FAIL on slack (hold -16.5 ps FF; setup -0.1 ps at scan-in SI in func), clocks (port skew 73.1 ps; cfg_enable clock slew) and electrical (22 clock pins over slew on the east run net); slice SIGNOFF PASS",-0.1,-0.2,-16.5,0,0,4463.0,,29800,release_10.rst
release_11,zfe_top,"release 1.3 top from its RTL at ae1bbab with the flow of dedd24a (east riser; hold cells at ports and gate enables), redone from the clock tree in a copy of release_10 build; signoff: SIGNOFF FAIL on clocks (port skew 63.6 ps SS; one clock pin 68.3 ps slew TT) and levels (no slice run in that build folder); slack, electrical, drc and lvs pass",11.6,0.0,3.3,0,0,4167.9,,26406,release_11.rst
release_12,zfe_top,"release 1.3 top from its RTL with eight top chains, port-skew-bounded clock trims and clock slew swaps (files of 92aa945), make signoff in a clone started at 3cd2280 with an empty build/ and restarted at the hold ECO; top SIGNOFF FAIL on levels alone (slice sign-off started beside the top's), clocks, slack, electrical, lvs and drc pass; slice SIGNOFF PASS",5.4,0.0,3.0,0,0,4190.0,,26660,release_12.rst
release_13,zfe_top,"trial layout of the summing collector (RTL of 3887d2e) with the clock trim against the slices (flow of 0ef9c41): routed clean (setup -54.2 ps, hold -37.1 ps extracted); the hold ECO found two faults (a port net looked up by object, buffers left without a load), each stopping a make signoff from a clean checkout, and its detailed routing stood at 1028 violations after ten iterations when stopped; not finished",-54.2,,-37.1,0,1028,4377.3,,,release_13.rst
release_14,zfe_top,"the top of commit 5b1c113 (RTL of 3887d2e) rebuilt to routing at 8 threads; hold ECO of 28cb885 (late moves bounded, cfg_enable slew buffer, far hold cells out, no margin slice to slice, launch-side hold cells) routed to 0 violations; extracted setup -95.4 ps from cfg_enable's earlier clock, -2.5 ps after the trim ECO; slice clock slew 65.5 to 66.3 ps left by the trim ECO (55.9 to 56.7 with b18fecc); not finished, no sign-off",-95.4,,-9.8,0,0,4370.6,,,release_14.rst
release_15,zfe_top,"one make signoff of commit 7183067 from a clean checkout (8 threads): slice SIGNOFF PASS (29); top SIGNOFF FAIL on slack alone, setup -1.4 ps at func SS on one endpoint (u_reset_delay.q, raised by the clock trim); LVS, routing, DRC, clocks and electrical pass; flat setup -20.1 ps, flat skew 138.2 ps, phase 0 35.9%",-1.4,,3.0,0,0,4364.7,,153865,release_15.rst
release_16,zfe_top,"partial: hold ECO and trim ECO of commit 8e9c369 on a copy of release_15 build: route 0 violations, extracted setup -62.9 ps, hold -7.9 ps; after the trim ECO setup +3.4 ps, hold -1.5 ps (u_reduce.sum[90]) in the flow timing; no finish or sign-off",3.4,,-1.5,0,0,4360.6,,,release_15.rst
release_17,zfe_top,"one make signoff of commit 842d92b from a clean checkout (8 threads): slice SIGNOFF PASS (29); top SIGNOFF PASS (29); setup +3.3 ps (func SS), hold +3.1 ps (FF); LVS, routing, clocks and electrical pass; hold ECO 1,344 cells (5.39%), hold +4.0 ps before its route; flat setup -20.4 ps, flat skew 138.0 ps, phase 0 35.9%",3.3,,3.1,0,0,4361.1,,153833,release_17.rst
