name,figure,value
glacier_demod,bench_engine_load_pct,57
glacier_demod,bench_fft512_cycles,2644
glacier_demod,cell_area_um2,1.30201e+06
glacier_demod,core_area_um2,3.30089e+06
glacier_demod,die_area_um2,3.4027e+06
glacier_demod,engine_load_pct,57
glacier_demod,excepted_endpoints,12064
glacier_demod,exceptions,37
glacier_demod,hold_slack_ns,-3.27412
glacier_demod,max_delays_ns,73.888
glacier_demod,period_ns,6.944
glacier_demod,power_mw,71.8332
glacier_demod,setup_slack_ns,-1.89955
glacier_demod,synth_cells,127924
glacier_demod,timed_endpoints,77108
glacier_demod,wire_length_um,3.99591e+06
