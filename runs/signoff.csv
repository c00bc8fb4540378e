name,figure,value
vergennes,bench_crossing_cycles,68
vergennes,bench_header_cycles,5
vergennes,cell_area_um2,904754
vergennes,core_area_um2,4.16601e+06
vergennes,die_area_um2,7.65607e+06
vergennes,hold_slack_ns,0.091983
vergennes,period_ns,8.474
vergennes,power_mw,95.9396
vergennes,setup_slack_ns,0.84296
vergennes,synth_cells,34381
vergennes,wire_length_um,2.95068e+06
