name,figure,value
sbl_way,bench_insert_cycles,93.4
sbl_way,bench_lookups_per_kcycle,560
sbl_way,cell_area_um2,1264.61
sbl_way,core_area_um2,7274.62
sbl_way,die_area_um2,22762.1
sbl_way,excepted_endpoints,0
sbl_way,exceptions,2
sbl_way,hold_slack_ns,0.011086
sbl_way,period_ns,0.941
sbl_way,power_mw,57.6776
sbl_way,setup_slack_ns,0.081282
sbl_way,synth_cells,6024
sbl_way,timed_endpoints,7856
sbl_way,wire_length_um,166124
