name,figure,value
csid,bench_array_columns,3
csid,bench_report_cycles,7412
csid,bench_reports_behind_answer,3
csid,cell_area_um2,16199.9
csid,core_area_um2,50346.5
csid,die_area_um2,52359.7
csid,excepted_endpoints,2066
csid,exceptions,10
csid,hold_slack_ns,0.005875
csid,max_delays_ns,0.889
csid,period_ns,0.889
csid,power_mw,67.4046
csid,report_cycles_x_columns,22236
csid,setup_slack_ns,0.006522
csid,synth_cells,103312
csid,timed_endpoints,68739
csid,wire_length_um,719505
csid_lp,bench_array_columns,3
csid_lp,bench_report_cycles,7412
csid_lp,bench_reports_behind_answer,3
csid_lp,cell_area_um2,16118.9
csid_lp,core_area_um2,50346.5
csid_lp,die_area_um2,52359.7
csid_lp,excepted_endpoints,2066
csid_lp,exceptions,10
csid_lp,hold_slack_ns,0.005461
csid_lp,max_delays_ns,0.889
csid_lp,period_ns,0.889
csid_lp,power_mw,44.0352
csid_lp,report_cycles_x_columns,22236
csid_lp,setup_slack_ns,0.013046
csid_lp,synth_cells,102984
csid_lp,timed_endpoints,67655
csid_lp,wire_length_um,717025
csid_lp_recovered,bench_array_columns,3
csid_lp_recovered,bench_report_cycles,7412
csid_lp_recovered,bench_reports_behind_answer,3
csid_lp_recovered,cell_area_um2,16118.9
csid_lp_recovered,core_area_um2,50346.5
csid_lp_recovered,die_area_um2,52359.7
csid_lp_recovered,excepted_endpoints,2066
csid_lp_recovered,exceptions,10
csid_lp_recovered,hold_slack_ns,0.005461
csid_lp_recovered,max_delays_ns,0.889
csid_lp_recovered,period_ns,0.889
csid_lp_recovered,power_mw,43.7931
csid_lp_recovered,report_cycles_x_columns,22236
csid_lp_recovered,setup_slack_ns,0.01287
csid_lp_recovered,synth_cells,102984
csid_lp_recovered,timed_endpoints,67655
csid_lp_recovered,wire_length_um,717025
csid_recovered,bench_array_columns,3
csid_recovered,bench_report_cycles,7412
csid_recovered,bench_reports_behind_answer,3
csid_recovered,cell_area_um2,16199.9
csid_recovered,core_area_um2,50346.5
csid_recovered,die_area_um2,52359.7
csid_recovered,excepted_endpoints,2066
csid_recovered,exceptions,10
csid_recovered,hold_slack_ns,0.00674
csid_recovered,max_delays_ns,0.889
csid_recovered,period_ns,0.889
csid_recovered,power_mw,67.1456
csid_recovered,report_cycles_x_columns,22236
csid_recovered,setup_slack_ns,0.006523
csid_recovered,synth_cells,103312
csid_recovered,timed_endpoints,68739
csid_recovered,wire_length_um,719505
