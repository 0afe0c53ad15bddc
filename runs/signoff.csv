name,figure,value
afc_engine,bench_cycles,25369
afc_engine,bench_mpps_per_stream,875.04
afc_engine,bench_window_end_ns,25655.9
afc_engine,bench_window_start_ns,11942.3
afc_engine,cell_area_um2,14730.1
afc_engine,core_area_um2,27088.4
afc_engine,die_area_um2,28798.2
afc_engine,excepted_endpoints,324
afc_engine,exceptions,12
afc_engine,hold_slack_ns,0.00473
afc_engine,max_delays_ns,1.1428
afc_engine,period_ns,1.1428
afc_engine,power_mw,67.9379
afc_engine,setup_slack_ns,0.014899
afc_engine,synth_cells,75655
afc_engine,timed_endpoints,66572
afc_engine,wire_length_um,1.04088e+06
