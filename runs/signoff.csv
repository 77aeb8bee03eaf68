name,figure,value
sortpack,bench_scattered_cycles,538
sortpack,bench_vector_cycles,538.8
sortpack,cell_area_um2,11739.3
sortpack,core_area_um2,37411.1
sortpack,die_area_um2,42714.8
sortpack,excepted_endpoints,5470
sortpack,exceptions,20
sortpack,hold_slack_ns,0.011593
sortpack,max_delays_ns,15.909
sortpack,period_ns,0.909
sortpack,power_mw,112.847
sortpack,setup_slack_ns,0.033194
sortpack,synth_cells,62732
sortpack,timed_endpoints,69642
sortpack,wire_length_um,660355
sortpack_1200,bench_scattered_cycles,538
sortpack_1200,bench_vector_cycles,539.2
sortpack_1200,cell_area_um2,11923
sortpack_1200,core_area_um2,37411.1
sortpack_1200,die_area_um2,42714.8
sortpack_1200,excepted_endpoints,5482
sortpack_1200,exceptions,20
sortpack_1200,hold_slack_ns,0.016063
sortpack_1200,max_delays_ns,15.833
sortpack_1200,period_ns,0.833
sortpack_1200,power_mw,122.386
sortpack_1200,setup_slack_ns,0.020057
sortpack_1200,synth_cells,63211
sortpack_1200,timed_endpoints,69722
sortpack_1200,wire_length_um,664150
sortpack_engine,bench_scattered_cycles,538
sortpack_engine,bench_vector_cycles,539
sortpack_engine,cell_area_um2,11762.9
sortpack_engine,core_area_um2,37411.1
sortpack_engine,die_area_um2,42714.8
sortpack_engine,excepted_endpoints,5486
sortpack_engine,exceptions,20
sortpack_engine,hold_slack_ns,0.01149
sortpack_engine,max_delays_ns,15.909
sortpack_engine,period_ns,0.909
sortpack_engine,power_mw,111.93
sortpack_engine,setup_slack_ns,0.032862
sortpack_engine,synth_cells,62338
sortpack_engine,timed_endpoints,69724
sortpack_engine,wire_length_um,666762
