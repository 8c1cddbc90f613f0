name,figure,value
sbl,bench_insert_cycles,93.4
sbl,bench_lookups_per_kcycle,560
sbl,cell_area_um2,4478.33
sbl,core_area_um2,16508.9
sbl,die_area_um2,111624
sbl,excepted_endpoints,332
sbl,exceptions,10
sbl,hold_slack_ns,0.01383
sbl,max_delays_ns,0.941
sbl,period_ns,0.941
sbl,power_mw,264.002
sbl,setup_slack_ns,0.049507
sbl,synth_cells,17446
sbl,timed_endpoints,30022
sbl,wire_length_um,332283
sbl_eco,bench_insert_cycles,93.4
sbl_eco,bench_lookups_per_kcycle,560
sbl_eco,cell_area_um2,4478.33
sbl_eco,core_area_um2,16508.9
sbl_eco,die_area_um2,111624
sbl_eco,excepted_endpoints,332
sbl_eco,exceptions,10
sbl_eco,hold_slack_ns,0.01383
sbl_eco,max_delays_ns,0.941
sbl_eco,period_ns,0.941
sbl_eco,power_mw,264.003
sbl_eco,setup_slack_ns,0.049507
sbl_eco,synth_cells,17446
sbl_eco,timed_endpoints,30022
sbl_eco,wire_length_um,332283
sbl_way,cell_area_um2,1264.61
sbl_way,core_area_um2,7274.62
sbl_way,die_area_um2,22762.1
sbl_way,excepted_endpoints,0
sbl_way,exceptions,2
sbl_way,hold_slack_ns,0.011086
sbl_way,period_ns,0.941
sbl_way,power_mw,59.7228
sbl_way,setup_slack_ns,0.081282
sbl_way,synth_cells,6024
sbl_way,timed_endpoints,7856
sbl_way,wire_length_um,166124
sbl_way_eco,cell_area_um2,1264.61
sbl_way_eco,core_area_um2,7274.62
sbl_way_eco,die_area_um2,22762.1
sbl_way_eco,excepted_endpoints,0
sbl_way_eco,exceptions,2
sbl_way_eco,hold_slack_ns,0.011097
sbl_way_eco,period_ns,0.941
sbl_way_eco,power_mw,59.723
sbl_way_eco,setup_slack_ns,0.0728
sbl_way_eco,synth_cells,5999
sbl_way_eco,timed_endpoints,7856
sbl_way_eco,wire_length_um,166191
