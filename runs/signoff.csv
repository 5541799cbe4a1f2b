name,figure,value
csid,bench_array_columns,3
csid,bench_report_cycles,7412
csid,bench_reports_behind_answer,3
csid,cell_area_um2,16802.4
csid,core_area_um2,50346.5
csid,die_area_um2,52359.7
csid,excepted_endpoints,2066
csid,exceptions,10
csid,hold_slack_ns,-0.005022
csid,max_delays_ns,0.889
csid,period_ns,0.889
csid,power_mw,67.1127
csid,report_cycles_x_columns,22236
csid,setup_slack_ns,0.012666
csid,synth_cells,103312
csid,timed_endpoints,68739
csid,wire_length_um,718131
