run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2
sbl_way_first_global_route,sbl_way,placement,46.1,0.0,-12.3,,,1123.2
sbl_way_first_global_route,sbl_way,global route,41.6,0.0,-12.2,11,,1123.2
sbl_way_pins_at_centre,sbl_way,placement,39.2,0.0,-13.5,,,1130.4
sbl_way_pins_at_centre,sbl_way,global route,15.9,0.0,-13.4,21,,1130.4
sbl_first_global_route,sbl,placement,-36.6,-168.1,-5.5,,,3741.0
sbl_first_global_route,sbl,global route,-115.6,-1245.3,-5.5,69,,3741.0
outline_at_56_percent_first,sbl_way,placement,31.8,0.0,-12.0,,,1122.7
outline_at_56_percent_first,sbl_way,global route,26.7,0.0,-11.9,17,,1122.7
outline_at_56_percent_first,sbl,placement,-38.1,-522.1,-5.8,,,3745.8
outline_at_56_percent_first,sbl,global route,-77.4,-1263.9,-5.8,514,,3745.8
outline_at_56_percent_vlan,sbl,placement,-49.0,-519.0,-6.1,,,3732.4
outline_at_56_percent_vlan,sbl,global route,-101.1,-1358.2,-5.9,109,,3732.4
outline_at_56_percent,sbl_way,placement,50.3,0.0,-12.0,,,1114.0
outline_at_56_percent,sbl_way,global route,40.7,0.0,-11.9,19,,1114.0
outline_at_56_percent,sbl,placement,-16.5,-16.5,-6.4,,,3744.3
outline_at_56_percent,sbl,global route,-3.7,-8.5,-5.9,60,,3744.3
outline_at_56_percent_current_rtl,sbl,placement,-15.4,-15.4,-6.5,,,3687.1
outline_at_56_percent_current_rtl,sbl,global route,-43.6,-310.9,-6.3,39,,3687.1
sbl_way_routed,sbl_way,clock tree,41.7,0.0,7.8,,,1199.8
sbl_way_routed,sbl_way,global route,45.0,0.0,6.1,0,,1264.6
sbl_way_routed,sbl_way,detailed route,56.8,0.0,11.3,0,0,1264.6
sbl_way_routed,sbl_way,finish,56.7,0.0,11.3,,0,1264.6
sbl_way_routed,sbl_way,sign-off,81.3,0.0,11.1,,0,1264.6
sbl_to_gds,sbl,placement,-16.2,-16.2,-6.2,,,3749.6
sbl_to_gds,sbl,global route,-17.7,-30.6,-6.3,8,,3749.6
sbl_to_gds,sbl,clock tree,-64.9,-64.9,8.0,,,3928.5
sbl_to_gds,sbl,detailed route,24.6,0.0,-0.3,0,0,4377.3
sbl_to_gds,sbl,finish,24.6,0.0,-0.3,,0,4377.3
sbl_first_signoff,sbl,sign-off,34.2,0.0,3.2,,0,4396.7
sbl_grid_eco,sbl,placement,-15.1,-15.1,-5.6,,,3744.3
sbl_grid_eco,sbl,global route,0.5,0.0,-5.6,30,,3744.3
sbl_grid_eco,sbl,clock tree,-65.2,-65.2,8.0,,,3972.9
sbl_grid_eco,sbl,detailed route,14.2,0.0,1.3,0,0,4419.5
sbl_grid_eco,sbl,eco,14.2,0.0,14.8,,0,4527.6
sbl_grid_eco,sbl,finish,14.2,0.0,14.8,,0,4527.6
sbl_way_own_testbench,sbl_way,sign-off,81.3,0.0,11.1,,0,1264.6
sbl_grid_eco,sbl,sign-off,53.4,0.0,14.2,,0,4527.6
sbl_clock_sizes,sbl,placement,-15.1,-15.1,-5.6,,,3744.3
sbl_clock_sizes,sbl,global route,0.5,0.0,-5.6,30,,3744.3
sbl_clock_sizes,sbl,clock tree,-65.3,-65.3,8.0,,,3968.5
sbl_clock_sizes,sbl,detailed route,15.9,0.0,8.4,0,0,4426.0
sbl_clock_sizes,sbl,eco,15.9,0.0,8.4,,0,4426.0
sbl_clock_sizes,sbl,finish,15.9,0.0,8.4,,0,4426.0
sbl_clock_sizes,sbl,sign-off,43.5,0.0,7.7,,0,4426.0
release_1_0,sbl_way,placement,50.3,0.0,-12.0,,,1114.0
release_1_0,sbl_way,global route,40.7,0.0,-11.9,19,,1114.0
release_1_0,sbl_way,clock tree,41.7,0.0,7.8,,,1199.8
release_1_0,sbl_way,detailed route,56.8,0.0,11.3,0,0,1264.6
release_1_0,sbl_way,finish,56.7,0.0,11.3,,0,1264.6
release_1_0,sbl_way,sign-off,81.3,0.0,11.1,,0,1264.6
release_1_0,sbl,placement,-15.7,-15.7,-5.9,,,3741.6
release_1_0,sbl,global route,-2.7,-3.1,-5.6,18,,3741.6
release_1_0,sbl,clock tree,-63.0,-63.0,7.7,,,3911.0
release_1_0,sbl,detailed route,17.6,0.0,3.8,0,0,4373.3
release_1_0,sbl,eco,17.6,0.0,13.9,,0,4478.3
release_1_0,sbl,finish,17.6,0.0,13.9,,0,4478.3
release_1_0,sbl,sign-off,49.5,0.0,13.8,,0,4478.3
release_1_0_r2,sbl_way,placement,50.3,0.0,-12.0,,,1114.0
release_1_0_r2,sbl_way,global route,40.7,0.0,-11.9,19,,1114.0
release_1_0_r2,sbl_way,clock tree,41.7,0.0,7.8,,,1199.8
release_1_0_r2,sbl_way,detailed route,56.8,0.0,11.3,0,0,1264.6
release_1_0_r2,sbl_way,finish,56.7,0.0,11.3,,0,1264.6
release_1_0_r2,sbl_way,sign-off,81.3,0.0,11.1,,0,1264.6
release_1_0_r2,sbl,placement,-15.7,-15.7,-5.9,,,3741.6
release_1_0_r2,sbl,global route,-2.7,-3.1,-5.6,18,,3741.6
release_1_0_r2,sbl,clock tree,-63.0,-63.0,7.7,,,3911.0
release_1_0_r2,sbl,detailed route,17.6,0.0,3.8,0,0,4373.3
release_1_0_r2,sbl,eco,17.6,0.0,13.9,,0,4478.3
release_1_0_r2,sbl,finish,17.6,0.0,13.9,,0,4478.3
release_1_0_r2,sbl,sign-off,49.5,0.0,13.8,,0,4478.3
release_1_0_r2,sbl_way_eco,eco,56.7,0.0,11.3,,0,1264.6
release_1_0_r2,sbl_way_eco,sign-off,72.8,0.0,11.1,,0,1264.6
release_1_1,sbl_way,placement,105.1,0.0,-11.1,,,1105.7
release_1_1,sbl_way,global route,92.7,0.0,-11.0,29,,1105.7
release_1_1,sbl_way,clock tree,25.3,0.0,8.4,,,1159.5
release_1_1,sbl_way,detailed route,41.5,0.0,6.9,0,,1171.3
release_1_1,sbl_way,eco,41.5,0.0,8.2,,,1171.5
release_1_1,sbl_way,finish,41.4,0.0,8.2,,0,1171.5
release_1_1,sbl_way,sign-off,82.6,0.0,9.7,,0,1171.5
release_1_1,sbl,placement,-17.9,-17.9,-5.4,,,3745.4
release_1_1,sbl,global route,-2.5,-3.1,-5.0,48,,3745.4
release_1_1,sbl,clock tree,-60.7,-60.7,8.3,,,3843.0
release_1_1,sbl,detailed route,6.6,0.0,-2.3,0,,3897.1
release_1_1,sbl,eco,6.6,0.0,8.5,,,3899.3
release_1_1,sbl,finish,6.6,0.0,8.5,,0,3899.3
release_1_1,sbl,sign-off,42.9,0.0,8.8,,0,3899.3
release_1_1,sbl_way_eco,eco,41.4,0.0,8.2,,0,1171.5
release_1_1,sbl_way_eco,sign-off,65.5,0.0,9.7,,0,1171.5
way_try1,sbl_way,finish,73.9,0.0,8.1,,0,1229.2
way_try2,sbl_way,finish,48.6,0.0,8.1,,,
way_try3,sbl_way,finish,40.3,0.0,8.1,,,
way_try4,sbl_way,finish,41.4,0.0,8.2,,0,1171.5
top_try1,sbl,finish,16.7,0.0,8.6,,3,3898.2
top_try2,sbl,global route,-12.4,,5.6,0,,
top_try3,sbl,finish,9.7,0.0,8.0,,0,
top_try4,sbl,finish,11.2,0.0,8.3,,0,
top_try5,sbl,finish,12.0,0.0,8.3,,0,
release_1_2,sbl_way,placement,54.4,0.0,-11.8,,,1128.1
release_1_2,sbl_way,global route,45.8,0.0,-11.2,11,,1128.1
release_1_2,sbl_way,clock tree,30.2,0.0,8.7,,,1177.7
release_1_2,sbl_way,detailed route,33.4,0.0,8.4,0,,1180.4
release_1_2,sbl_way,eco,33.4,0.0,8.4,,,1180.4
release_1_2,sbl_way,finish,33.3,0.0,8.4,,0,1180.4
release_1_2,sbl,placement,59.6,0.0,-6.2,,,3757.8
release_1_2,sbl,global route,32.4,0.0,-6.2,112,,3757.8
release_1_2,sbl,clock tree,21.0,0.0,8.3,,,3863.7
release_1_2,sbl,detailed route,22.3,0.0,-11.5,0,,3881.4
release_1_2,sbl,eco,22.3,0.0,8.3,,,3884.7
release_1_2,sbl,finish,22.3,0.0,8.3,,0,3884.7
release_1_2,sbl_way_eco,eco,33.3,0.0,8.4,,0,1180.4
release_1_2,sbl_way,sign-off,120.9,0.0,8.0,,0,1180.4
release_1_2,sbl_way_1125,sign-off,68.9,0.0,8.0,,0,1180.4
release_1_2,sbl_way_eco,sign-off,117.0,0.0,8.0,,0,1180.4
release_1_2,sbl_way_eco_1125,sign-off,65.0,0.0,8.0,,0,1180.4
release_1_2,sbl_1125,sign-off,52.6,0.0,7.9,,0,3884.7
release_1_2,sbl_eco,sign-off,104.6,0.0,7.9,,0,3884.7
release_1_2,sbl_eco_1125,sign-off,52.6,0.0,7.9,,0,3884.7
release_1_2,sbl,sign-off,104.6,0.0,7.9,,0,3884.7
release_1_3,sbl_way,placement,54.4,0.0,-11.8,,,1128.1
release_1_3,sbl_way,global route,45.8,0.0,-11.2,11,,1128.1
release_1_3,sbl_way,clock tree,30.2,0.0,8.7,,,1177.7
release_1_3,sbl_way,detailed route,33.4,0.0,8.4,0,,1180.4
release_1_3,sbl_way,eco,33.4,0.0,8.4,,,1180.4
release_1_3,sbl_way,finish,33.3,0.0,8.4,,0,1180.4
release_1_3,sbl,placement,59.6,0.0,-6.2,,,3757.8
release_1_3,sbl,global route,32.4,0.0,-6.2,112,,3757.8
release_1_3,sbl,clock tree,21.0,0.0,8.3,,,3863.7
release_1_3,sbl,detailed route,22.3,0.0,-11.5,0,,3881.4
release_1_3,sbl,eco,22.3,0.0,8.3,,,3884.7
release_1_3,sbl,finish,22.3,0.0,8.3,,0,3884.7
release_1_3,sbl_way_eco,eco,33.3,0.0,8.4,,0,1180.4
release_1_3,sbl_way,sign-off,120.9,0.0,8.0,,0,1180.4
release_1_3,sbl_way_1125,sign-off,68.9,0.0,8.0,,0,1180.4
release_1_3,sbl_way_eco,sign-off,117.0,0.0,8.0,,0,1180.4
release_1_3,sbl_way_eco_1125,sign-off,65.0,0.0,8.0,,0,1180.4
release_1_3,sbl_1125,sign-off,52.6,0.0,7.9,,0,3884.7
release_1_3,sbl_eco,sign-off,104.6,0.0,7.9,,0,3884.7
release_1_3,sbl_eco_1125,sign-off,52.6,0.0,7.9,,0,3884.7
release_1_3,sbl,sign-off,104.6,0.0,7.9,,0,3884.7
release_1_4,sbl_way,placement,68.4,0.0,-11.5,,,1120.3
release_1_4,sbl_way,global route,49.1,0.0,-11.2,22,,1120.3
release_1_4,sbl_way,clock tree,24.2,0.0,8.1,,,1152.8
release_1_4,sbl_way,detailed route,30.7,0.0,7.0,0,,1156.0
release_1_4,sbl_way,eco,30.7,0.0,8.3,,,1156.2
release_1_4,sbl_way,finish,30.5,0.0,8.4,,0,1156.2
release_1_4,sbl,placement,43.3,0.0,-5.4,,,3810.5
release_1_4,sbl,global route,37.7,0.0,-5.4,109,,3810.5
release_1_4,sbl,clock tree,20.8,0.0,7.4,,,3850.7
release_1_4,sbl,detailed route,16.3,0.0,5.8,0,,3885.9
release_1_4,sbl,eco,16.3,0.0,8.2,,,3886.4
release_1_4,sbl,finish,16.3,0.0,8.2,,0,3886.4
release_1_4,sbl_way_eco,eco,30.5,0.0,8.4,,0,1156.2
release_1_4,sbl_way,sign-off,127.8,0.0,8.7,,0,1156.2
release_1_4,sbl_way_1125,sign-off,75.8,0.0,8.7,,0,1156.2
release_1_4,sbl_way_eco,sign-off,127.4,0.0,8.7,,0,1156.2
release_1_4,sbl_way_eco_1125,sign-off,75.8,0.0,8.7,,0,1156.2
release_1_4,sbl,sign-off,68.1,0.0,7.6,,0,3886.4
release_1_4,sbl_1125,sign-off,16.1,0.0,7.6,,0,3886.4
release_1_4,sbl_eco,sign-off,68.1,0.0,7.6,,0,3886.4
release_1_4,sbl_eco_1125,sign-off,16.1,0.0,7.6,,0,3886.4
release_1_5,sbl_way,placement,68.4,0.0,-11.5,,,1120.3
release_1_5,sbl_way,global route,49.1,0.0,-11.2,22,,1120.3
release_1_5,sbl_way,clock tree,24.2,0.0,8.1,,,1152.8
release_1_5,sbl_way,detailed route,30.7,0.0,7.0,0,,1156.0
release_1_5,sbl_way,eco,30.7,0.0,8.3,,,1156.2
release_1_5,sbl_way,finish,30.5,0.0,8.4,,0,1156.2
release_1_5,sbl,placement,43.3,0.0,-5.4,,,3810.5
release_1_5,sbl,global route,37.7,0.0,-5.4,109,,3810.5
release_1_5,sbl,clock tree,20.8,0.0,7.4,,,3850.3
release_1_5,sbl,detailed route,21.8,0.0,-2.6,0,,3868.6
release_1_5,sbl,eco,21.8,0.0,8.3,,,3868.8
release_1_5,sbl,finish,21.8,0.0,8.3,,0,3868.8
release_1_5,sbl_way_eco,eco,30.5,0.0,8.4,,0,1156.2
release_1_5,sbl_way,sign-off,127.8,0.0,8.7,,0,1156.2
release_1_5,sbl_way_1125,sign-off,75.8,0.0,8.7,,0,1156.2
release_1_5,sbl_way_eco,sign-off,127.4,0.0,8.7,,0,1156.2
release_1_5,sbl_way_eco_1125,sign-off,75.8,0.0,8.7,,0,1156.2
release_1_5,sbl,sign-off,92.3,0.0,6.6,,0,3868.8
release_1_5,sbl_1125,sign-off,40.3,0.0,6.6,,0,3868.8
release_1_5,sbl_eco,sign-off,92.3,0.0,6.6,,0,3868.8
release_1_5,sbl_eco_1125,sign-off,40.3,0.0,6.6,,0,3868.8
entry_flags,sbl_way,sign-off,127.8,0.0,8.7,,0,1156.2
entry_flags,sbl_way_1125,sign-off,75.8,0.0,8.7,,0,1156.2
entry_flags,sbl_way_eco,sign-off,127.4,0.0,8.7,,0,1156.2
entry_flags,sbl_way_eco_1125,sign-off,75.8,0.0,8.7,,0,1156.2
entry_flags,sbl,sign-off,92.3,0.0,6.6,,0,3868.8
entry_flags,sbl_1125,sign-off,40.3,0.0,6.6,,0,3868.8
entry_flags,sbl_eco,sign-off,92.3,0.0,6.6,,0,3868.8
entry_flags,sbl_eco_1125,sign-off,40.3,0.0,6.6,,0,3868.8
