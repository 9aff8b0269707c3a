name,figure,value
tpf_lane,bench_batch_cycles,54
tpf_lane,bench_dropped,0
tpf_lane,cell_area_um2,7916.53
tpf_lane,core_area_um2,18917.5
tpf_lane,die_area_um2,18917.5
tpf_lane,excepted_endpoints,548
tpf_lane,exceptions,26
tpf_lane,hold_slack_ns,0.010435
tpf_lane,max_delays_ns,0.68
tpf_lane,period_ns,0.68
tpf_lane,power_mw,52.7284
tpf_lane,setup_slack_ns,0
tpf_lane,synth_cells,39984
tpf_lane,timed_endpoints,45168
tpf_lane,wire_length_um,337881
tpf_top,bench_batch_cycles,54
tpf_top,bench_dropped,0
tpf_top,cell_area_um2,4238.51
tpf_top,core_area_um2,304583
tpf_top,die_area_um2,310971
tpf_top,excepted_endpoints,1382
tpf_top,exceptions,32
tpf_top,hold_slack_ns,0.009002
tpf_top,max_delays_ns,17.79
tpf_top,period_ns,0.68
tpf_top,power_mw,498.937
tpf_top,setup_slack_ns,0.003101
tpf_top,synth_cells,13672
tpf_top,timed_endpoints,21370
tpf_top,wire_length_um,561368
tpf_top_range_rounding,bench_batch_cycles,56
tpf_top_range_rounding,bench_dropped,0
tpf_top_range_rounding,cell_area_um2,3947.24
tpf_top_range_rounding,core_area_um2,304583
tpf_top_range_rounding,die_area_um2,310971
tpf_top_range_rounding,excepted_endpoints,1381
tpf_top_range_rounding,exceptions,24
tpf_top_range_rounding,hold_slack_ns,0.006871
tpf_top_range_rounding,max_delays_ns,17.79
tpf_top_range_rounding,period_ns,0.68
tpf_top_range_rounding,power_mw,494.633
tpf_top_range_rounding,setup_slack_ns,0.006712
tpf_top_range_rounding,synth_cells,13651
tpf_top_range_rounding,timed_endpoints,21374
tpf_top_range_rounding,wire_length_um,543369
