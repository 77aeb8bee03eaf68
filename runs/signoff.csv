name,figure,value
sortpack,bench_scattered_cycles,538
sortpack,bench_vector_cycles,538.8
sortpack,cell_area_um2,11669.3
sortpack,core_area_um2,37411.1
sortpack,die_area_um2,42714.8
sortpack,excepted_endpoints,5470
sortpack,exceptions,20
sortpack,hold_slack_ns,0.012513
sortpack,max_delays_ns,15.909
sortpack,period_ns,0.909
sortpack,power_mw,112.581
sortpack,setup_slack_ns,0.074657
sortpack,synth_cells,62356
sortpack,timed_endpoints,69642
sortpack,wire_length_um,612773
sortpack_1200,bench_scattered_cycles,538
sortpack_1200,bench_vector_cycles,539.2
sortpack_1200,cell_area_um2,11898.6
sortpack_1200,core_area_um2,37411.1
sortpack_1200,die_area_um2,42714.8
sortpack_1200,excepted_endpoints,5482
sortpack_1200,exceptions,20
sortpack_1200,hold_slack_ns,0.016109
sortpack_1200,max_delays_ns,15.833
sortpack_1200,period_ns,0.833
sortpack_1200,power_mw,123.026
sortpack_1200,setup_slack_ns,0.034872
sortpack_1200,synth_cells,63066
sortpack_1200,timed_endpoints,69722
sortpack_1200,wire_length_um,651416
sortpack_engine,bench_scattered_cycles,538
sortpack_engine,bench_vector_cycles,539
sortpack_engine,cell_area_um2,11691.9
sortpack_engine,core_area_um2,37411.1
sortpack_engine,die_area_um2,42714.8
sortpack_engine,excepted_endpoints,5486
sortpack_engine,exceptions,20
sortpack_engine,hold_slack_ns,0.012513
sortpack_engine,max_delays_ns,15.909
sortpack_engine,period_ns,0.909
sortpack_engine,power_mw,111.672
sortpack_engine,setup_slack_ns,0.074763
sortpack_engine,synth_cells,62457
sortpack_engine,timed_endpoints,69724
sortpack_engine,wire_length_um,618800
