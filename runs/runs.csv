run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit
001_first_placement,place,-423.7,-280537.6,-13.2,,,21825,6753253
002_prefix_adders,place,-199.3,-68571.1,-13.2,,,21358,73e723a
003_rtl_path_fixes,place,-91.0,-3101.9,-13.4,,,20708,072bc56
004_clock_tree,place,-119.3,-4726.5,-13.0,,,20952,edc043c
004_clock_tree,cts,-148.3,-6074.1,-91.5,,,,edc043c
