name,figure,value
wrp,bench_window_cycles,23416
wrp,cell_area_um2,14582.6
wrp,core_area_um2,63867.4
wrp,die_area_um2,66069.6
wrp,excepted_endpoints,2500
wrp,exceptions,15
wrp,hold_slack_ns,0.009369
wrp,max_delays_ns,15.8888
wrp,period_ns,0.8888
wrp,power_mw,71.1748
wrp,setup_slack_ns,0.01876
wrp,synth_cells,66655
wrp,timed_endpoints,90979
wrp,wire_length_um,649613
wrp_eco,bench_window_cycles,23405
wrp_eco,cell_area_um2,14582.6
wrp_eco,core_area_um2,63867.4
wrp_eco,die_area_um2,66069.6
wrp_eco,excepted_endpoints,2500
wrp_eco,exceptions,15
wrp_eco,hold_slack_ns,0.009369
wrp_eco,max_delays_ns,15.8888
wrp_eco,period_ns,0.8888
wrp_eco,power_mw,70.8802
wrp_eco,setup_slack_ns,0.01876
wrp_eco,synth_cells,66841
wrp_eco,timed_endpoints,90979
wrp_eco,wire_length_um,649747
