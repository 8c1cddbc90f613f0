name,figure,value
sbl,bench_insert_cycles,93.4
sbl,bench_lookups_per_kcycle,560
sbl,cell_area_um2,3899.32
sbl,core_area_um2,16508.9
sbl,die_area_um2,111624
sbl,excepted_endpoints,332
sbl,exceptions,10
sbl,hold_slack_ns,0.008794
sbl,max_delays_ns,0.941
sbl,period_ns,0.941
sbl,power_mw,263.452
sbl,setup_slack_ns,0.042904
sbl,synth_cells,17446
sbl,timed_endpoints,30022
sbl,wire_length_um,356798
sbl_eco,bench_insert_cycles,93.4
sbl_eco,bench_lookups_per_kcycle,560
sbl_eco,cell_area_um2,3899.32
sbl_eco,core_area_um2,16508.9
sbl_eco,die_area_um2,111624
sbl_eco,excepted_endpoints,332
sbl_eco,exceptions,10
sbl_eco,hold_slack_ns,0.008794
sbl_eco,max_delays_ns,0.941
sbl_eco,period_ns,0.941
sbl_eco,power_mw,263.453
sbl_eco,setup_slack_ns,0.042904
sbl_eco,synth_cells,17446
sbl_eco,timed_endpoints,30022
sbl_eco,wire_length_um,356798
sbl_way,cell_area_um2,1171.52
sbl_way,core_area_um2,7274.62
sbl_way,die_area_um2,22762.1
sbl_way,excepted_endpoints,0
sbl_way,exceptions,2
sbl_way,hold_slack_ns,0.009749
sbl_way,period_ns,0.941
sbl_way,power_mw,59.6122
sbl_way,setup_slack_ns,0.082639
sbl_way,synth_cells,6024
sbl_way,timed_endpoints,7856
sbl_way,wire_length_um,167984
sbl_way_eco,cell_area_um2,1171.52
sbl_way_eco,core_area_um2,7274.62
sbl_way_eco,die_area_um2,22762.1
sbl_way_eco,excepted_endpoints,0
sbl_way_eco,exceptions,2
sbl_way_eco,hold_slack_ns,0.009749
sbl_way_eco,period_ns,0.941
sbl_way_eco,power_mw,59.6123
sbl_way_eco,setup_slack_ns,0.06549
sbl_way_eco,synth_cells,5999
sbl_way_eco,timed_endpoints,7856
sbl_way_eco,wire_length_um,168055
