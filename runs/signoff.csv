name,figure,value
oatmeal,bench_bist_cycles,10874
oatmeal,bench_codeword_cycles,1260
oatmeal,cell_area_um2,1.03434e+06
oatmeal,core_area_um2,4.14756e+06
oatmeal,die_area_um2,7.99246e+06
oatmeal,excepted_endpoints,35591
oatmeal,exceptions,39
oatmeal,hold_slack_ns,-0.411435
oatmeal,max_delays_ns,78.474
oatmeal,multicycles,1
oatmeal,period_ns,8.474
oatmeal,power_mw,124.123
oatmeal,setup_slack_ns,0.241677
oatmeal,synth_cells,43921
oatmeal,timed_endpoints,45155
oatmeal,wire_length_um,4.62494e+06
