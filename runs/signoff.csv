name,figure,value
oatmeal,bench_bist_cycles,10874
oatmeal,bench_codeword_cycles,1260
oatmeal,cell_area_um2,964187
oatmeal,core_area_um2,4.14756e+06
oatmeal,die_area_um2,7.99246e+06
oatmeal,excepted_endpoints,11545
oatmeal,exceptions,40
oatmeal,hold_slack_ns,0.095761
oatmeal,max_delays_ns,78.474
oatmeal,multicycles,1
oatmeal,period_ns,8.474
oatmeal,power_mw,124.368
oatmeal,setup_slack_ns,0.282589
oatmeal,synth_cells,44069
oatmeal,timed_endpoints,36822
oatmeal,wire_length_um,4.20692e+06
oatmeal-dd,bench_bist_cycles,11386
oatmeal-dd,bench_codeword_cycles,1260
oatmeal-dd,bench_walk_rereads,5
oatmeal-dd,bench_walk_sensings,8
oatmeal-dd,cell_area_um2,1.00323e+06
oatmeal-dd,core_area_um2,5.03814e+06
oatmeal-dd,die_area_um2,9.07362e+06
oatmeal-dd,excepted_endpoints,11757
oatmeal-dd,exceptions,40
oatmeal-dd,hold_slack_ns,0.095931
oatmeal-dd,max_delays_ns,78.474
oatmeal-dd,multicycles,1
oatmeal-dd,period_ns,8.474
oatmeal-dd,power_mw,123.701
oatmeal-dd,setup_slack_ns,0.216994
oatmeal-dd,synth_cells,44619
oatmeal-dd,timed_endpoints,37267
oatmeal-dd,wire_length_um,4.30597e+06
oatmeal-edge,bench_bist_cycles,10874
oatmeal-edge,bench_codeword_cycles,1260
oatmeal-edge,bench_walk_rereads,5
oatmeal-edge,bench_walk_sensings,8
oatmeal-edge,cell_area_um2,986767
oatmeal-edge,core_area_um2,4.14756e+06
oatmeal-edge,die_area_um2,7.99246e+06
oatmeal-edge,excepted_endpoints,11551
oatmeal-edge,exceptions,40
oatmeal-edge,hold_slack_ns,0.093258
oatmeal-edge,max_delays_ns,78.474
oatmeal-edge,multicycles,1
oatmeal-edge,period_ns,8.474
oatmeal-edge,power_mw,124.187
oatmeal-edge,setup_slack_ns,0.372804
oatmeal-edge,synth_cells,44080
oatmeal-edge,timed_endpoints,36825
oatmeal-edge,wire_length_um,4.19797e+06
oatmeal-spare,bench_bist_cycles,10874
oatmeal-spare,bench_codeword_cycles,1260
oatmeal-spare,bench_walk_rereads,5
oatmeal-spare,bench_walk_sensings,8
oatmeal-spare,cell_area_um2,986767
oatmeal-spare,core_area_um2,4.14756e+06
oatmeal-spare,die_area_um2,7.99246e+06
oatmeal-spare,excepted_endpoints,11551
oatmeal-spare,exceptions,40
oatmeal-spare,hold_slack_ns,0.093862
oatmeal-spare,max_delays_ns,78.474
oatmeal-spare,multicycles,1
oatmeal-spare,period_ns,8.474
oatmeal-spare,power_mw,124.175
oatmeal-spare,setup_slack_ns,0.372802
oatmeal-spare,synth_cells,43961
oatmeal-spare,timed_endpoints,36825
oatmeal-spare,wire_length_um,4.18503e+06
oatmeal-square,bench_bist_cycles,10874
oatmeal-square,bench_codeword_cycles,1260
oatmeal-square,bench_walk_rereads,5
oatmeal-square,bench_walk_sensings,8
oatmeal-square,cell_area_um2,986030
oatmeal-square,core_area_um2,4.17776e+06
oatmeal-square,die_area_um2,7.65076e+06
oatmeal-square,excepted_endpoints,11541
oatmeal-square,exceptions,40
oatmeal-square,hold_slack_ns,0.104034
oatmeal-square,max_delays_ns,78.474
oatmeal-square,multicycles,1
oatmeal-square,period_ns,8.474
oatmeal-square,power_mw,124.368
oatmeal-square,setup_slack_ns,0.380141
oatmeal-square,synth_cells,44080
oatmeal-square,timed_endpoints,36820
oatmeal-square,wire_length_um,3.91963e+06
oatmeal-walk,bench_bist_cycles,10874
oatmeal-walk,bench_codeword_cycles,1260
oatmeal-walk,bench_walk_rereads,5
oatmeal-walk,bench_walk_sensings,8
oatmeal-walk,cell_area_um2,966202
oatmeal-walk,core_area_um2,4.14756e+06
oatmeal-walk,die_area_um2,7.99246e+06
oatmeal-walk,excepted_endpoints,11545
oatmeal-walk,exceptions,40
oatmeal-walk,hold_slack_ns,0.095761
oatmeal-walk,max_delays_ns,78.474
oatmeal-walk,multicycles,1
oatmeal-walk,period_ns,8.474
oatmeal-walk,power_mw,124.372
oatmeal-walk,setup_slack_ns,0.282589
oatmeal-walk,synth_cells,43961
oatmeal-walk,timed_endpoints,36822
oatmeal-walk,wire_length_um,4.21847e+06
