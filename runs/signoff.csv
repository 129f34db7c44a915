name,figure,value
wrp,bench_window_cycles,23416
wrp,cell_area_um2,15127.7
wrp,core_area_um2,63867.4
wrp,die_area_um2,66069.6
wrp,excepted_endpoints,2500
wrp,exceptions,15
wrp,hold_slack_ns,0.008088
wrp,max_delays_ns,15.8888
wrp,period_ns,0.8888
wrp,power_mw,70.9347
wrp,setup_slack_ns,0.031421
wrp,synth_cells,66655
wrp,timed_endpoints,90793
wrp,wire_length_um,619627
