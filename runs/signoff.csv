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
wrp_1200,bench_window_cycles,23433
wrp_1200,cell_area_um2,14587.3
wrp_1200,core_area_um2,63867.4
wrp_1200,die_area_um2,66069.6
wrp_1200,excepted_endpoints,2500
wrp_1200,exceptions,15
wrp_1200,hold_slack_ns,0.007956
wrp_1200,max_delays_ns,15.8333
wrp_1200,period_ns,0.8333
wrp_1200,power_mw,73.7236
wrp_1200,setup_slack_ns,0.024534
wrp_1200,synth_cells,67446
wrp_1200,timed_endpoints,91435
wrp_1200,wire_length_um,619428
wrp_1200_compact,bench_window_cycles,22957
wrp_1200_compact,cell_area_um2,14546.9
wrp_1200_compact,core_area_um2,53416.5
wrp_1200_compact,die_area_um2,55432
wrp_1200_compact,excepted_endpoints,2520
wrp_1200_compact,exceptions,16
wrp_1200_compact,hold_slack_ns,0.008742
wrp_1200_compact,max_delays_ns,15.8333
wrp_1200_compact,period_ns,0.8333
wrp_1200_compact,power_mw,47.9519
wrp_1200_compact,setup_slack_ns,0.019493
wrp_1200_compact,synth_cells,68447
wrp_1200_compact,timed_endpoints,91749
wrp_1200_compact,wire_length_um,630740
wrp_1200_lp,bench_window_cycles,22957
wrp_1200_lp,cell_area_um2,14699.6
wrp_1200_lp,core_area_um2,63867.4
wrp_1200_lp,die_area_um2,66069.6
wrp_1200_lp,excepted_endpoints,2520
wrp_1200_lp,exceptions,16
wrp_1200_lp,hold_slack_ns,0.008519
wrp_1200_lp,max_delays_ns,15.8333
wrp_1200_lp,period_ns,0.8333
wrp_1200_lp,power_mw,47.7407
wrp_1200_lp,setup_slack_ns,0.021166
wrp_1200_lp,synth_cells,68447
wrp_1200_lp,timed_endpoints,91749
wrp_1200_lp,wire_length_um,620794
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
wrp_eco2,bench_window_cycles,23463
wrp_eco2,cell_area_um2,14582.6
wrp_eco2,core_area_um2,63867.4
wrp_eco2,die_area_um2,66069.6
wrp_eco2,excepted_endpoints,2520
wrp_eco2,exceptions,16
wrp_eco2,hold_slack_ns,0.009369
wrp_eco2,max_delays_ns,15.8888
wrp_eco2,period_ns,0.8888
wrp_eco2,power_mw,70.8764
wrp_eco2,setup_slack_ns,0.018899
wrp_eco2,synth_cells,67320
wrp_eco2,timed_endpoints,90983
wrp_eco2,wire_length_um,650218
