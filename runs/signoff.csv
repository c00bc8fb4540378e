name,figure,value
vergennes,bench_bist_busy_from_ns,60702
vergennes,bench_bist_busy_to_ns,154152
vergennes,bench_crossing_cycles,68
vergennes,bench_header_cycles,5
vergennes,cell_area_um2,904754
vergennes,core_area_um2,4.16601e+06
vergennes,die_area_um2,7.65607e+06
vergennes,excepted_endpoints,51492
vergennes,exceptions,34
vergennes,hold_slack_ns,0.091983
vergennes,max_delays_ns,28.474
vergennes,period_ns,8.474
vergennes,power_mw,115.914
vergennes,setup_slack_ns,0.84296
vergennes,synth_cells,34381
vergennes,timed_endpoints,84022
vergennes,wire_length_um,2.95068e+06
vergennes_133,bench_bist_busy_from_ns,60702
vergennes_133,bench_bist_busy_to_ns,137752
vergennes_133,bench_crossing_cycles,68
vergennes_133,bench_header_cycles,5
vergennes_133,cell_area_um2,903577
vergennes_133,core_area_um2,4.16601e+06
vergennes_133,die_area_um2,7.65607e+06
vergennes_133,excepted_endpoints,51480
vergennes_133,exceptions,34
vergennes_133,hold_slack_ns,0.122768
vergennes_133,max_delays_ns,27.5
vergennes_133,period_ns,7.5
vergennes_133,power_mw,131.606
vergennes_133,setup_slack_ns,0.274397
vergennes_133,synth_cells,34196
vergennes_133,timed_endpoints,84019
vergennes_133,wire_length_um,3.02525e+06
vergennes_133_b,bench_bist_busy_from_ns,60702
vergennes_133_b,bench_bist_busy_to_ns,137752
vergennes_133_b,bench_crossing_cycles,68
vergennes_133_b,bench_header_cycles,5
vergennes_133_b,cell_area_um2,882969
vergennes_133_b,core_area_um2,4.16601e+06
vergennes_133_b,die_area_um2,7.65607e+06
vergennes_133_b,excepted_endpoints,47410
vergennes_133_b,exceptions,37
vergennes_133_b,hold_slack_ns,0.050925
vergennes_133_b,max_delays_ns,27.5
vergennes_133_b,period_ns,7.5
vergennes_133_b,power_mw,117.516
vergennes_133_b,setup_slack_ns,0.360258
vergennes_133_b,synth_cells,34740
vergennes_133_b,timed_endpoints,77921
vergennes_133_b,wire_length_um,2.998e+06
vergennes_133_c,bench_bist_busy_from_ns,60702
vergennes_133_c,bench_bist_busy_to_ns,137752
vergennes_133_c,bench_crossing_cycles,68
vergennes_133_c,bench_header_cycles,5
vergennes_133_c,cell_area_um2,884135
vergennes_133_c,core_area_um2,4.16601e+06
vergennes_133_c,die_area_um2,7.65607e+06
vergennes_133_c,excepted_endpoints,47562
vergennes_133_c,exceptions,37
vergennes_133_c,hold_slack_ns,0.049741
vergennes_133_c,max_delays_ns,27.5
vergennes_133_c,period_ns,7.5
vergennes_133_c,power_mw,117.703
vergennes_133_c,setup_slack_ns,0.317664
vergennes_133_c,synth_cells,34803
vergennes_133_c,timed_endpoints,78198
vergennes_133_c,wire_length_um,3.02877e+06
vergennes_133_eco2,bench_bist_busy_from_ns,60702
vergennes_133_eco2,bench_bist_busy_to_ns,137752
vergennes_133_eco2,bench_crossing_cycles,68
vergennes_133_eco2,bench_header_cycles,5
vergennes_133_eco2,cell_area_um2,877847
vergennes_133_eco2,core_area_um2,4.16601e+06
vergennes_133_eco2,die_area_um2,7.65607e+06
vergennes_133_eco2,excepted_endpoints,47390
vergennes_133_eco2,exceptions,34
vergennes_133_eco2,hold_slack_ns,0.025784
vergennes_133_eco2,max_delays_ns,27.5
vergennes_133_eco2,period_ns,7.5
vergennes_133_eco2,power_mw,117.05
vergennes_133_eco2,setup_slack_ns,0.317785
vergennes_133_eco2,synth_cells,34764
vergennes_133_eco2,timed_endpoints,77912
vergennes_133_eco2,wire_length_um,3.00116e+06
vergennes_133_lp,bench_bist_busy_from_ns,60702
vergennes_133_lp,bench_bist_busy_to_ns,137752
vergennes_133_lp,bench_crossing_cycles,68
vergennes_133_lp,bench_header_cycles,5
vergennes_133_lp,cell_area_um2,877847
vergennes_133_lp,core_area_um2,4.16601e+06
vergennes_133_lp,die_area_um2,7.65607e+06
vergennes_133_lp,excepted_endpoints,47390
vergennes_133_lp,exceptions,34
vergennes_133_lp,hold_slack_ns,0.025784
vergennes_133_lp,max_delays_ns,27.5
vergennes_133_lp,period_ns,7.5
vergennes_133_lp,power_mw,117.029
vergennes_133_lp,setup_slack_ns,0.317688
vergennes_133_lp,synth_cells,34764
vergennes_133_lp,timed_endpoints,77912
vergennes_133_lp,wire_length_um,2.9995e+06
vergennes_deep,bench_bist_busy_from_ns,69102
vergennes_deep,bench_bist_busy_to_ns,252752
vergennes_deep,bench_bist_run_cycles,22722
vergennes_deep,bench_converge_busy_permille,939
vergennes_deep,bench_crossing_cycles,68
vergennes_deep,bench_header_cycles,5
vergennes_deep,bench_line_rate_busy_permille,974
vergennes_deep,cell_area_um2,1.00303e+06
vergennes_deep,core_area_um2,5.02356e+06
vergennes_deep,die_area_um2,8.80487e+06
vergennes_deep,excepted_endpoints,53110
vergennes_deep,exceptions,34
vergennes_deep,hold_slack_ns,0.050273
vergennes_deep,max_delays_ns,28.474
vergennes_deep,period_ns,8.474
vergennes_deep,power_mw,110.019
vergennes_deep,setup_slack_ns,0.342218
vergennes_deep,synth_cells,39948
vergennes_deep,timed_endpoints,87227
vergennes_deep,wire_length_um,3.31491e+06
vergennes_deep_b,bench_bist_busy_from_ns,69102
vergennes_deep_b,bench_bist_busy_to_ns,252752
vergennes_deep_b,bench_bist_run_cycles,22722
vergennes_deep_b,bench_converge_busy_permille,939
vergennes_deep_b,bench_crossing_cycles,68
vergennes_deep_b,bench_header_cycles,5
vergennes_deep_b,bench_line_rate_busy_permille,974
vergennes_deep_b,cell_area_um2,1.00693e+06
vergennes_deep_b,core_area_um2,5.02356e+06
vergennes_deep_b,die_area_um2,8.80487e+06
vergennes_deep_b,excepted_endpoints,53270
vergennes_deep_b,exceptions,34
vergennes_deep_b,hold_slack_ns,0.050756
vergennes_deep_b,max_delays_ns,28.474
vergennes_deep_b,period_ns,8.474
vergennes_deep_b,power_mw,110.008
vergennes_deep_b,setup_slack_ns,0.358412
vergennes_deep_b,synth_cells,40423
vergennes_deep_b,timed_endpoints,87504
vergennes_deep_b,wire_length_um,3.29551e+06
vergennes_eco1,bench_bist_busy_from_ns,60702
vergennes_eco1,bench_bist_busy_to_ns,154152
vergennes_eco1,bench_crossing_cycles,68
vergennes_eco1,bench_header_cycles,5
vergennes_eco1,cell_area_um2,904801
vergennes_eco1,core_area_um2,4.16601e+06
vergennes_eco1,die_area_um2,7.65607e+06
vergennes_eco1,excepted_endpoints,51492
vergennes_eco1,exceptions,34
vergennes_eco1,hold_slack_ns,0.09209
vergennes_eco1,max_delays_ns,28.474
vergennes_eco1,period_ns,8.474
vergennes_eco1,power_mw,115.915
vergennes_eco1,setup_slack_ns,0.84296
vergennes_eco1,synth_cells,34286
vergennes_eco1,timed_endpoints,84022
vergennes_eco1,wire_length_um,2.95101e+06
