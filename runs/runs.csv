run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2
sbl_way_first_global_route,sbl_way,placement,46.1,0.0,-12.3,,,1123.2
sbl_way_first_global_route,sbl_way,global route,41.6,0.0,-12.2,11,,1123.2
