name,figure,value
cutter_wdu,bench_window_cycles,1024
cutter_wdu,cell_area_um2,1.12546e+06
cutter_wdu,core_area_um2,3.94472e+06
cutter_wdu,die_area_um2,3.99376e+06
cutter_wdu,excepted_endpoints,4546
cutter_wdu,exceptions,6
cutter_wdu,hold_slack_ns,0.06563
cutter_wdu,max_delays_ns,7
cutter_wdu,period_ns,7
cutter_wdu,power_mw,71.1357
cutter_wdu,setup_slack_ns,0.054595
cutter_wdu,synth_cells,110681
cutter_wdu,timed_endpoints,35598
cutter_wdu,wire_length_um,3.32097e+06
cutter_wdu_eco,bench_window_cycles,1024
cutter_wdu_eco,cell_area_um2,1.12902e+06
cutter_wdu_eco,core_area_um2,3.94472e+06
cutter_wdu_eco,die_area_um2,3.99376e+06
cutter_wdu_eco,excepted_endpoints,4550
cutter_wdu_eco,exceptions,6
cutter_wdu_eco,hold_slack_ns,0.047067
cutter_wdu_eco,max_delays_ns,7
cutter_wdu_eco,period_ns,7
cutter_wdu_eco,power_mw,71.1319
cutter_wdu_eco,setup_slack_ns,0.321412
cutter_wdu_eco,synth_cells,110681
cutter_wdu_eco,timed_endpoints,35600
cutter_wdu_eco,wire_length_um,3.31734e+06
