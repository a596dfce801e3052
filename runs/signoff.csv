name,figure,value
ppmrx,bench_bist_cycles,10249
ppmrx,bench_bist_end_ns,110545
ppmrx,bench_bist_start_ns,13446
ppmrx,bench_codeword_cycles,65909
ppmrx,bench_decode_end_ns,2.30936e+06
ppmrx,bench_decode_start_ns,1.66939e+06
ppmrx,bench_iterations,8
ppmrx,cell_area_um2,1.62779e+06
ppmrx,core_area_um2,7.05744e+06
ppmrx,die_area_um2,7.13368e+06
ppmrx,excepted_endpoints,7085
ppmrx,exceptions,26
ppmrx,hold_slack_ns,0.052456
ppmrx,max_delays_ns,9.71
ppmrx,period_ns,9.71
ppmrx,power_mw,122.112
ppmrx,setup_slack_ns,0.596782
ppmrx,synth_cells,141346
ppmrx,timed_endpoints,205559
ppmrx,wire_length_um,5.08305e+06
