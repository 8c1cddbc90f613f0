name,figure,value
sbl,bench_insert_cycles,93.4
sbl,bench_lookups_per_kcycle,560
sbl,cell_area_um2,3868.8
sbl,core_area_um2,63300.5
sbl,die_area_um2,111624
sbl,excepted_endpoints,332
sbl,exceptions,10
sbl,hold_slack_ns,0.006618
sbl,max_delays_ns,1.83
sbl,period_ns,0.941
sbl,power_mw,263.258
sbl,setup_slack_ns,0.092255
sbl,synth_cells,17612
sbl,timed_endpoints,30022
sbl,wire_length_um,334086
sbl_1125,bench_insert_cycles,89.5
sbl_1125,bench_lookups_per_kcycle,560
sbl_1125,cell_area_um2,3868.8
sbl_1125,core_area_um2,63300.5
sbl_1125,die_area_um2,111624
sbl_1125,excepted_endpoints,332
sbl_1125,exceptions,10
sbl_1125,hold_slack_ns,0.006618
sbl_1125,max_delays_ns,0.889
sbl_1125,period_ns,0.889
sbl_1125,power_mw,278.589
sbl_1125,setup_slack_ns,0.040255
sbl_1125,synth_cells,17612
sbl_1125,timed_endpoints,30022
sbl_1125,wire_length_um,334086
sbl_eco,bench_insert_cycles,93.4
sbl_eco,bench_lookups_per_kcycle,560
sbl_eco,cell_area_um2,3868.8
sbl_eco,core_area_um2,63300.5
sbl_eco,die_area_um2,111624
sbl_eco,excepted_endpoints,332
sbl_eco,exceptions,10
sbl_eco,hold_slack_ns,0.006618
sbl_eco,max_delays_ns,1.83
sbl_eco,period_ns,0.941
sbl_eco,power_mw,263.259
sbl_eco,setup_slack_ns,0.092255
sbl_eco,synth_cells,17612
sbl_eco,timed_endpoints,30022
sbl_eco,wire_length_um,334086
sbl_eco_1125,bench_insert_cycles,89.5
sbl_eco_1125,bench_lookups_per_kcycle,560
sbl_eco_1125,cell_area_um2,3868.8
sbl_eco_1125,core_area_um2,63300.5
sbl_eco_1125,die_area_um2,111624
sbl_eco_1125,excepted_endpoints,332
sbl_eco_1125,exceptions,10
sbl_eco_1125,hold_slack_ns,0.006618
sbl_eco_1125,max_delays_ns,0.889
sbl_eco_1125,period_ns,0.889
sbl_eco_1125,power_mw,278.59
sbl_eco_1125,setup_slack_ns,0.040255
sbl_eco_1125,synth_cells,17612
sbl_eco_1125,timed_endpoints,30022
sbl_eco_1125,wire_length_um,334086
sbl_way,cell_area_um2,1156.21
sbl_way,core_area_um2,7274.62
sbl_way,die_area_um2,22762.1
sbl_way,excepted_endpoints,0
sbl_way,exceptions,2
sbl_way,hold_slack_ns,0.008682
sbl_way,period_ns,0.941
sbl_way,power_mw,59.5696
sbl_way,setup_slack_ns,0.127784
sbl_way,synth_cells,5887
sbl_way,timed_endpoints,7856
sbl_way,wire_length_um,164276
sbl_way_1125,cell_area_um2,1156.21
sbl_way_1125,core_area_um2,7274.62
sbl_way_1125,die_area_um2,22762.1
sbl_way_1125,excepted_endpoints,0
sbl_way_1125,exceptions,2
sbl_way_1125,hold_slack_ns,0.008682
sbl_way_1125,period_ns,0.889
sbl_way_1125,power_mw,63.0413
sbl_way_1125,setup_slack_ns,0.075784
sbl_way_1125,synth_cells,5887
sbl_way_1125,timed_endpoints,7856
sbl_way_1125,wire_length_um,164276
sbl_way_eco,cell_area_um2,1156.21
sbl_way_eco,core_area_um2,7274.62
sbl_way_eco,die_area_um2,22762.1
sbl_way_eco,excepted_endpoints,0
sbl_way_eco,exceptions,2
sbl_way_eco,hold_slack_ns,0.008651
sbl_way_eco,period_ns,0.941
sbl_way_eco,power_mw,59.5699
sbl_way_eco,setup_slack_ns,0.127375
sbl_way_eco,synth_cells,5958
sbl_way_eco,timed_endpoints,7856
sbl_way_eco,wire_length_um,164330
sbl_way_eco_1125,cell_area_um2,1156.21
sbl_way_eco_1125,core_area_um2,7274.62
sbl_way_eco_1125,die_area_um2,22762.1
sbl_way_eco_1125,excepted_endpoints,0
sbl_way_eco_1125,exceptions,2
sbl_way_eco_1125,hold_slack_ns,0.008651
sbl_way_eco_1125,period_ns,0.889
sbl_way_eco_1125,power_mw,63.0416
sbl_way_eco_1125,setup_slack_ns,0.075811
sbl_way_eco_1125,synth_cells,5958
sbl_way_eco_1125,timed_endpoints,7856
sbl_way_eco_1125,wire_length_um,164330
