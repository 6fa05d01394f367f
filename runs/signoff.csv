name,figure,value
cutter_wdu,bench_window_cycles,1024
cutter_wdu,cell_area_um2,1.09985e+06
cutter_wdu,core_area_um2,4.15795e+06
cutter_wdu,die_area_um2,4.2074e+06
cutter_wdu,excepted_endpoints,4464
cutter_wdu,exceptions,6
cutter_wdu,hold_slack_ns,0.035558
cutter_wdu,max_delays_ns,7
cutter_wdu,period_ns,7
cutter_wdu,power_mw,70.6504
cutter_wdu,setup_slack_ns,0.206526
cutter_wdu,synth_cells,110384
cutter_wdu,timed_endpoints,36014
cutter_wdu,wire_length_um,3.2875e+06
cutter_wdu_eco,bench_window_cycles,1024
cutter_wdu_eco,cell_area_um2,1.10344e+06
cutter_wdu_eco,core_area_um2,4.15795e+06
cutter_wdu_eco,die_area_um2,4.2074e+06
cutter_wdu_eco,excepted_endpoints,4464
cutter_wdu_eco,exceptions,6
cutter_wdu_eco,hold_slack_ns,0.048048
cutter_wdu_eco,max_delays_ns,7
cutter_wdu_eco,period_ns,7
cutter_wdu_eco,power_mw,70.6662
cutter_wdu_eco,setup_slack_ns,0.199853
cutter_wdu_eco,synth_cells,110384
cutter_wdu_eco,timed_endpoints,36014
cutter_wdu_eco,wire_length_um,3.28539e+06
