run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2
sbl_way_first_global_route,sbl_way,placement,46.1,0.0,-12.3,,,1123.2
sbl_way_first_global_route,sbl_way,global route,41.6,0.0,-12.2,11,,1123.2
sbl_way_pins_at_centre,sbl_way,placement,39.2,0.0,-13.5,,,1130.4
sbl_way_pins_at_centre,sbl_way,global route,15.9,0.0,-13.4,21,,1130.4
sbl_first_global_route,sbl,placement,-36.6,-168.1,-5.5,,,3741.0
sbl_first_global_route,sbl,global route,-115.6,-1245.3,-5.5,69,,3741.0
