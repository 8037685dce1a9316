name,figure,value
porrima,bench_symbol_cycles,4
porrima,cell_area_um2,1.06975e+06
porrima,core_area_um2,4.20116e+06
porrima,die_area_um2,4.32053e+06
porrima,die_aspect,4.50769
porrima,excepted_endpoints,8822
porrima,exceptions,21
porrima,hold_slack_ns,0.083914
porrima,logic_power_mw,40.1076
porrima,max_delays_ns,111.666
porrima,period_ns,8.333
porrima,power_mw,147.838
porrima,setup_slack_ns,1.19705
porrima,synth_cells,56175
porrima,timed_endpoints,65580
porrima,wire_length_um,4.63418e+06
porrima_135,bench_symbol_cycles,4
porrima_135,cell_area_um2,1.06975e+06
porrima_135,core_area_um2,4.20116e+06
porrima_135,die_area_um2,4.32053e+06
porrima_135,die_aspect,4.50769
porrima_135,excepted_endpoints,8822
porrima_135,exceptions,21
porrima_135,hold_slack_ns,0.083914
porrima_135,logic_power_mw,45.0105
porrima_135,max_delays_ns,110.74
porrima_135,period_ns,7.407
porrima_135,power_mw,166.211
porrima_135,setup_slack_ns,0.271054
porrima_135,synth_cells,56175
porrima_135,timed_endpoints,65580
porrima_135,wire_length_um,4.63418e+06
porrima_135_eco1,bench_symbol_cycles,4
porrima_135_eco1,cell_area_um2,1.08835e+06
porrima_135_eco1,core_area_um2,4.20116e+06
porrima_135_eco1,die_area_um2,4.32053e+06
porrima_135_eco1,die_aspect,4.50769
porrima_135_eco1,excepted_endpoints,8748
porrima_135_eco1,exceptions,21
porrima_135_eco1,hold_slack_ns,0.062059
porrima_135_eco1,max_delays_ns,110.74
porrima_135_eco1,period_ns,7.407
porrima_135_eco1,power_mw,194.343
porrima_135_eco1,setup_slack_ns,0.239058
porrima_135_eco1,synth_cells,62223
porrima_135_eco1,timed_endpoints,65214
porrima_135_eco1,wire_length_um,4.61397e+06
porrima_compact,bench_symbol_cycles,4
porrima_compact,cell_area_um2,1.05085e+06
porrima_compact,core_area_um2,3.4909e+06
porrima_compact,die_area_um2,3.59964e+06
porrima_compact,die_aspect,4.48517
porrima_compact,excepted_endpoints,8886
porrima_compact,exceptions,21
porrima_compact,hold_slack_ns,0.091266
porrima_compact,logic_power_mw,40.948
porrima_compact,max_delays_ns,111.666
porrima_compact,period_ns,8.333
porrima_compact,power_mw,148.68
porrima_compact,setup_slack_ns,0.925971
porrima_compact,synth_cells,56175
porrima_compact,timed_endpoints,65580
porrima_compact,wire_length_um,4.7029e+06
porrima_eco1,bench_symbol_cycles,4
porrima_eco1,cell_area_um2,1.08835e+06
porrima_eco1,core_area_um2,4.20116e+06
porrima_eco1,die_area_um2,4.32053e+06
porrima_eco1,die_aspect,4.50769
porrima_eco1,excepted_endpoints,8748
porrima_eco1,exceptions,21
porrima_eco1,hold_slack_ns,0.062059
porrima_eco1,max_delays_ns,111.666
porrima_eco1,period_ns,8.333
porrima_eco1,power_mw,172.887
porrima_eco1,setup_slack_ns,1.16506
porrima_eco1,synth_cells,62223
porrima_eco1,timed_endpoints,65214
porrima_eco1,wire_length_um,4.61397e+06
