name,figure,value
oatmeal,bench_bist_cycles,10874
oatmeal,bench_codeword_cycles,1260
oatmeal,cell_area_um2,1.03478e+06
oatmeal,core_area_um2,4.14756e+06
oatmeal,die_area_um2,7.99246e+06
oatmeal,excepted_endpoints,13473
oatmeal,exceptions,39
oatmeal,hold_slack_ns,0.102879
oatmeal,max_delays_ns,78.474
oatmeal,multicycles,1
oatmeal,period_ns,8.474
oatmeal,power_mw,124.05
oatmeal,setup_slack_ns,0.269817
oatmeal,synth_cells,44069
oatmeal,timed_endpoints,45231
oatmeal,wire_length_um,4.60721e+06
