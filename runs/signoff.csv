name,figure,value
sbl,bench_insert_cycles,93.4
sbl,bench_lookups_per_kcycle,560
sbl,cell_area_um2,4426.04
sbl,core_area_um2,16508.9
sbl,die_area_um2,111624
sbl,excepted_endpoints,332
sbl,exceptions,10
sbl,hold_slack_ns,0.007684
sbl,max_delays_ns,0.941
sbl,period_ns,0.941
sbl,power_mw,264.026
sbl,setup_slack_ns,0.043459
sbl,synth_cells,17445
sbl,timed_endpoints,30022
sbl,wire_length_um,332069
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
