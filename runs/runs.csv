run,stage_reached,wns_ps,tns_ps,hold_ps,overflow,drc_count,area_um2
r01_power_grid,2_4_floorplan_pdn failed,n/a,n/a,n/a,not routed,not routed,n/a
r02_floorplan_dont_use,3_place,102.7,0.0,-5.8,not routed,not routed,n/a
r03_ci_flow,3_3_place_gp,n/a,n/a,n/a,not routed,not routed,n/a
r04_placed_timing,3_place,95.5,0.0,-5.5,not routed,not routed,14672
r05_wildcard_depth,1_synth,n/a,n/a,n/a,not routed,not routed,n/a
