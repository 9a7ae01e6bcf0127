run,stage_reached,wns_ps,tns_ps,hold_ps,overflow,drc_count,area_um2
r01_power_grid,2_4_floorplan_pdn failed,n/a,n/a,n/a,not routed,not routed,n/a
r02_floorplan_dont_use,3_place,102.7,0.0,-5.8,not routed,not routed,n/a
r03_ci_flow,3_3_place_gp,n/a,n/a,n/a,not routed,not routed,n/a
r04_placed_timing,3_place,95.5,0.0,-5.5,not routed,not routed,14672
r05_wildcard_depth,1_synth,n/a,n/a,n/a,not routed,not routed,n/a
r06_scan_out_gate,3_place,85.7,0.0,-5.7,not routed,not routed,14591
r07_clock_tree,5_1_grt,25.2,0.0,15.0,0,not routed,15757
r08_macro_pin_tracks,5_1_grt failed,n/a,n/a,n/a,no pin access,not routed,n/a
r09_placed_outline,3_place,147.7,0.0,-5.5,not routed,not routed,15202
r10_first_signoff,signoff,93.0,0.0,8.8,0,0,15769
r13_release,signoff,93.0,0.0,8.8,0,0,15769
r14_memory_clock_lead,signoff,84.9,0.0,10.3,0,0,15676
r15_lead_from_paths,signoff slack,94.0,0.0,11.1,n/a,n/a,n/a
r18_release_1_0,signoff,94.0,0.0,11.1,0,0,15691
r19_hold_buffers run 1,signoff slack,109.4,0.0,12.5,n/a,n/a,n/a
r19_hold_buffers run 2,signoff slack,149.6,0.0,13.0,n/a,n/a,n/a
r19_hold_buffers run 3,signoff slack,96.5,0.0,3.3,n/a,n/a,n/a
r19_hold_buffers run 4,6_final,n/a,n/a,n/a,n/a,n/a,n/a
r19_hold_buffers run 5,6_final,n/a,n/a,n/a,n/a,n/a,n/a
r19_hold_buffers run 6,signoff slack,123.3,0.0,13.8,n/a,n/a,n/a
r19_hold_buffers run 7,6_final,n/a,n/a,n/a,n/a,n/a,n/a
r19_hold_buffers run 8,6_final,n/a,n/a,n/a,n/a,n/a,n/a
r19_hold_buffers run 9,signoff slack,117.5,0.0,7.5,n/a,n/a,n/a
r19_hold_buffers run 10,signoff slack,110.3,0.0,3.3,n/a,n/a,n/a
r19_hold_buffers run 11,signoff slack,109.9,0.0,2.0,n/a,n/a,n/a
r19_hold_buffers run 12,signoff slack,108.5,0.0,4.7,n/a,n/a,n/a
r20_release_1_1,signoff,108.5,0.0,4.7,0,0,15441
r21_eco_base s13,signoff slack,180.2,0.0,6.5,n/a,n/a,n/a
r21_eco_base s14,signoff slack,173.6,0.0,10.4,n/a,n/a,n/a
r21_eco_base s15,6_final,n/a,n/a,n/a,n/a,n/a,n/a
r21_eco_base s16,6_final,n/a,n/a,n/a,n/a,n/a,n/a
r21_eco_base s17,6_1_fill failed,n/a,n/a,n/a,n/a,n/a,n/a
r21_eco_base s18,signoff slack,162.0,0.0,9.5,n/a,n/a,n/a
r21_eco_base s19,signoff slack,178.3,0.0,12.9,n/a,n/a,n/a
r21_eco_base s20,signoff stopped,n/a,n/a,n/a,n/a,n/a,n/a
r21_eco_base s21,6_final,n/a,n/a,n/a,n/a,n/a,n/a
r21_eco_base s22,signoff,97.7,0.0,8.8,0,0,15521
r22_release_1_2,signoff,97.7,0.0,8.8,0,0,15521
r23_release_1_3 eco1,6_1 change stopped at its setup check,-80.4,n/a,n/a,0,0,15521
r23_release_1_3 eco2,6_final,38.5,0.0,14.2,0,0,15521
r23_release_1_3 eco3,signoff slack electrical frozen equiv rtl,97.7,0.0,8.8,0,0,15521
r23_release_1_3 full,signoff slack electrical,114.7,0.0,9.1,0,n/a,n/a
r23_release_1_3,signoff,97.7,0.0,8.8,0,0,15521
r24_release_1_4,signoff,97.7,0.0,8.8,0,0,15521
r25_release_2_0,signoff,99.4,0.0,9.2,0,0,15802
r26_release_2_1,signoff,107.0,0.0,10.3,0,0,16128
r27a_1ghz_starting_point,signoff parasitics of r26 at 1.0 ns,-143.0,-66563.6,10.3,0,0,16128
r27_release_3_0,signoff,-116.6,-337.0,10.3,0,0,16224
r27c_meta_memory_straps,signoff,-118.3,-340.6,12.4,0,0,16232
r27d_hold_margin,signoff slack,-116.6,-337.0,10.3,0,0,16224
r28_release_3_1,signoff,10.4,0.0,11.4,0,0,16172
r29_release_3_2,signoff,12.3,0.0,12.6,0,0,16173
r30_release_3_3,signoff,12.3,0.0,12.6,0,0,16173
