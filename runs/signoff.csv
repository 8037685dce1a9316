name,figure,value
porrima,bench_symbol_cycles,4
porrima,cell_area_um2,1.08835e+06
porrima,core_area_um2,4.20116e+06
porrima,die_area_um2,4.32053e+06
porrima,die_aspect,4.50769
porrima,excepted_endpoints,8742
porrima,exceptions,21
porrima,hold_slack_ns,0.062166
porrima,max_delays_ns,111.666
porrima,period_ns,8.333
porrima,power_mw,172.881
porrima,setup_slack_ns,1.16506
porrima,synth_cells,62061
porrima,timed_endpoints,65201
porrima,wire_length_um,4.60942e+06
porrima_135,bench_symbol_cycles,4
porrima_135,cell_area_um2,1.08835e+06
porrima_135,core_area_um2,4.20116e+06
porrima_135,die_area_um2,4.32053e+06
porrima_135,die_aspect,4.50769
porrima_135,excepted_endpoints,8742
porrima_135,exceptions,21
porrima_135,hold_slack_ns,0.062166
porrima_135,max_delays_ns,110.74
porrima_135,period_ns,7.407
porrima_135,power_mw,194.337
porrima_135,setup_slack_ns,0.239058
porrima_135,synth_cells,62061
porrima_135,timed_endpoints,65201
porrima_135,wire_length_um,4.60942e+06
