name,figure,value
cutter_wdu,bench_window_cycles,1024
cutter_wdu,cell_area_um2,1.15034e+06
cutter_wdu,core_area_um2,4.15795e+06
cutter_wdu,die_area_um2,4.2074e+06
cutter_wdu,excepted_endpoints,4454
cutter_wdu,exceptions,6
cutter_wdu,hold_slack_ns,0.053452
cutter_wdu,max_delays_ns,7
cutter_wdu,period_ns,7
cutter_wdu,power_mw,97.6413
cutter_wdu,setup_slack_ns,0.246005
cutter_wdu,synth_cells,110384
cutter_wdu,timed_endpoints,36009
cutter_wdu,wire_length_um,3.30749e+06
cutter_wdu_eco,bench_window_cycles,1024
cutter_wdu_eco,cell_area_um2,1.1541e+06
cutter_wdu_eco,core_area_um2,4.15795e+06
cutter_wdu_eco,die_area_um2,4.2074e+06
cutter_wdu_eco,excepted_endpoints,4454
cutter_wdu_eco,exceptions,6
cutter_wdu_eco,hold_slack_ns,0.041516
cutter_wdu_eco,max_delays_ns,7
cutter_wdu_eco,period_ns,7
cutter_wdu_eco,power_mw,97.6531
cutter_wdu_eco,setup_slack_ns,0.284307
cutter_wdu_eco,synth_cells,110384
cutter_wdu_eco,timed_endpoints,36009
cutter_wdu_eco,wire_length_um,3.30701e+06
