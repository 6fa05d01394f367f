name,figure,value
cutter_wdu,bench_window_cycles,1024
cutter_wdu,cell_area_um2,1.12468e+06
cutter_wdu,core_area_um2,3.94472e+06
cutter_wdu,die_area_um2,3.99376e+06
cutter_wdu,excepted_endpoints,4542
cutter_wdu,exceptions,6
cutter_wdu,hold_slack_ns,0.060853
cutter_wdu,max_delays_ns,7
cutter_wdu,period_ns,7
cutter_wdu,power_mw,71.2002
cutter_wdu,setup_slack_ns,0.24949
cutter_wdu,synth_cells,110681
cutter_wdu,timed_endpoints,35596
cutter_wdu,wire_length_um,3.31211e+06
cutter_wdu_eco,bench_window_cycles,1024
cutter_wdu_eco,cell_area_um2,1.1282e+06
cutter_wdu_eco,core_area_um2,3.94472e+06
cutter_wdu_eco,die_area_um2,3.99376e+06
cutter_wdu_eco,excepted_endpoints,4542
cutter_wdu_eco,exceptions,6
cutter_wdu_eco,hold_slack_ns,0.052857
cutter_wdu_eco,max_delays_ns,7
cutter_wdu_eco,period_ns,7
cutter_wdu_eco,power_mw,71.198
cutter_wdu_eco,setup_slack_ns,0.351009
cutter_wdu_eco,synth_cells,110681
cutter_wdu_eco,timed_endpoints,35596
cutter_wdu_eco,wire_length_um,3.30939e+06
