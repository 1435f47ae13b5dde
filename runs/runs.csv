run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
pdn_before_reservation,floorplan (pdngen stopped),,,,,,
place_scan_enable,global placement (stopped),,,,,,
place_full_rtl,detailed placement,-121.7,-9760,11.3,,,30772
place_two_lanes,detailed placement,-33.2,-323,11.3,,,27441
cts_first_tree,clock tree (hold stopped),-54.4,-566,-275.7,,,
cts_global_route,global route,-10.8,-558,9.3,0,,28318
route_first_pass,final (signoff FAIL),-8.9,-28.6,-123.1,0,146,28318
pdn_stacks_and_drop,floorplan (grid only),,,,0,0,
floorplan_dataflow,detailed placement,-56.6,-1280,,0,,
cts_tree_trial,clock tree (first pass placement),-24.2,-5325,-23.0,,,
eco_first_pass,ECO global route (detailed route stopped on memory),,,,,,
closure_tree_route,global route (detailed route stopped after 2 passes),1.1,,-90.5,0,,
closure_route,final (signoff FAIL),5.0,0,-59.0,0,0,28427
cts_leafround,clock tree (trial),-12.3,,7.4,,,
cts_leafround2,clock tree (trial),8.0,,7.4,,,
closure_route_eco,ECO final (signoff OPEN on clock slew),10.0,0,5.8,0,0,
cts_split2,clock tree (trial),-11.2,,6.8,,,
signoff_route,clock tree,-11.2,,6.8,,,
signoff_route,global route,2.3,,,0,,
signoff_route_eco_first,ECO final (port skew 54.4 ps),6.4,0,5.3,0,,
signoff_route_eco,ECO final after the swap (signoff FAIL: patches dropped),14.2,0,4.3,0,,14554.6
release_1_0,clean rebuild of d4198c1 to sign-off (SIGNOFF PASS with the release bars),14.2,0,4.3,0,0,14554.6
eco_clock_balance,ECO final with three clock balance rounds (SIGNOFF PASS; own checks pass on the final database),2.6,0,8.1,0,0,14593.9
signoff_rebuild,clean rebuild of 4372bc7 with make signoff (SIGNOFF PASS; own checks pass; final database equal to eco_clock_balance),2.6,0,8.1,0,0,14593.9
eco_start_commit,start commit ECO on the rebuilt timing ECO's database (SIGNOFF PASS; own checks and hand-off checks pass),2.6,0,8.2,0,0,14595.6
signoff_start_rebuild,clean rebuild of 05c7223 with make signoff FLOW_THREADS=14 (SIGNOFF PASS; own checks pass; final database equal to eco_start_commit),2.6,0,8.2,0,0,14595.6
