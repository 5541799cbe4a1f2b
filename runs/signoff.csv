name,figure,value
csid,bench_array_columns,3
csid,bench_report_cycles,7404
csid,bench_reports_behind_answer,3
csid,cell_area_um2,17415.2
csid,core_area_um2,50346.5
csid,die_area_um2,52359.7
csid,excepted_endpoints,3174
csid,exceptions,10
csid,hold_slack_ns,-0.056291
csid,max_delays_ns,0.889
csid,period_ns,0.889
csid,power_mw,66.8687
csid,report_cycles_x_columns,22212
csid,setup_slack_ns,-0.125167
csid,synth_cells,101200
csid,timed_endpoints,67979
csid,wire_length_um,815515
