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
