name,figure,value
afc_engine,bench_cycles,22206
afc_engine,bench_mpps_per_stream,875.04
afc_engine,bench_window_end_ns,22851.4
afc_engine,bench_window_start_ns,9137.8
afc_engine,cell_area_um2,14697.1
afc_engine,core_area_um2,27258.8
afc_engine,die_area_um2,28798.2
afc_engine,excepted_endpoints,332
afc_engine,exceptions,12
afc_engine,hold_slack_ns,0.005023
afc_engine,max_delays_ns,1.1428
afc_engine,period_ns,1.1428
afc_engine,power_mw,68.6423
afc_engine,setup_slack_ns,0.000886
afc_engine,synth_cells,76599
afc_engine,timed_endpoints,66632
afc_engine,wire_length_um,988615
