name,figure,value
glacier_demod,bench_engine_load_pct,57
glacier_demod,bench_fft512_cycles,2644
glacier_demod,cell_area_um2,1.5628e+06
glacier_demod,core_area_um2,2.90147e+06
glacier_demod,die_area_um2,2.99698e+06
glacier_demod,engine_load_pct,57
glacier_demod,excepted_endpoints,14204
glacier_demod,exceptions,37
glacier_demod,hold_slack_ns,0.055293
glacier_demod,max_delays_ns,73.888
glacier_demod,period_ns,6.944
glacier_demod,power_mw,44.1693
glacier_demod,setup_slack_ns,0.163837
glacier_demod,synth_cells,139468
glacier_demod,timed_endpoints,97277
glacier_demod,wire_length_um,4.50472e+06
glacier_demod_5ch,bench_engine_load_pct,72
glacier_demod_5ch,bench_fft512_cycles,2644
glacier_demod_5ch,cell_area_um2,1.69051e+06
glacier_demod_5ch,core_area_um2,3.75507e+06
glacier_demod_5ch,die_area_um2,3.86358e+06
glacier_demod_5ch,engine_load_pct,72
glacier_demod_5ch,excepted_endpoints,16292
glacier_demod_5ch,exceptions,37
glacier_demod_5ch,hold_slack_ns,0.061182
glacier_demod_5ch,max_delays_ns,73.888
glacier_demod_5ch,period_ns,6.944
glacier_demod_5ch,power_mw,50.2152
glacier_demod_5ch,setup_slack_ns,0.119775
glacier_demod_5ch,synth_cells,148744
glacier_demod_5ch,timed_endpoints,105791
glacier_demod_5ch,wire_length_um,5.72584e+06
glacier_demod_eco,bench_engine_load_pct,57
glacier_demod_eco,bench_fft512_cycles,2644
glacier_demod_eco,cell_area_um2,1.34586e+06
glacier_demod_eco,core_area_um2,3.35606e+06
glacier_demod_eco,die_area_um2,3.45871e+06
glacier_demod_eco,engine_load_pct,57
glacier_demod_eco,excepted_endpoints,12632
glacier_demod_eco,exceptions,37
glacier_demod_eco,hold_slack_ns,0.017996
glacier_demod_eco,max_delays_ns,73.888
glacier_demod_eco,period_ns,6.944
glacier_demod_eco,power_mw,76.6953
glacier_demod_eco,setup_slack_ns,0.172726
glacier_demod_eco,synth_cells,128762
glacier_demod_eco,timed_endpoints,84454
glacier_demod_eco,wire_length_um,4.14782e+06
