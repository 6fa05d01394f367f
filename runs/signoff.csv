name,figure,value
cutter_wdu,bench_window_cycles,1024
cutter_wdu,cell_area_um2,1.11079e+06
cutter_wdu,core_area_um2,3.94472e+06
cutter_wdu,die_area_um2,3.99376e+06
cutter_wdu,excepted_endpoints,4470
cutter_wdu,exceptions,6
cutter_wdu,hold_slack_ns,0.022621
cutter_wdu,max_delays_ns,7
cutter_wdu,period_ns,7
cutter_wdu,power_mw,70.747
cutter_wdu,setup_slack_ns,0.223773
cutter_wdu,synth_cells,110384
cutter_wdu,timed_endpoints,36017
cutter_wdu,wire_length_um,3.31719e+06
cutter_wdu_eco,bench_window_cycles,1024
cutter_wdu_eco,cell_area_um2,1.11467e+06
cutter_wdu_eco,core_area_um2,3.94472e+06
cutter_wdu_eco,die_area_um2,3.99376e+06
cutter_wdu_eco,excepted_endpoints,4470
cutter_wdu_eco,exceptions,6
cutter_wdu_eco,hold_slack_ns,0.033992
cutter_wdu_eco,max_delays_ns,7
cutter_wdu_eco,period_ns,7
cutter_wdu_eco,power_mw,70.7579
cutter_wdu_eco,setup_slack_ns,0.22407
cutter_wdu_eco,synth_cells,110384
cutter_wdu_eco,timed_endpoints,36017
cutter_wdu_eco,wire_length_um,3.3177e+06
