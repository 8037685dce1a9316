name,figure,value
porrima,bench_symbol_cycles,4
porrima,cell_area_um2,1.04924e+06
porrima,core_area_um2,4.20116e+06
porrima,die_area_um2,4.32053e+06
porrima,die_aspect,4.50769
porrima,excepted_endpoints,8726
porrima,exceptions,21
porrima,hold_slack_ns,0.082006
porrima,max_delays_ns,111.666
porrima,period_ns,8.333
porrima,power_mw,171.675
porrima,setup_slack_ns,0.731159
porrima,synth_cells,62708
porrima,timed_endpoints,64974
porrima,wire_length_um,4.54947e+06
