name,figure,value
tpf_lane,bench_batch_cycles,55
tpf_lane,bench_dropped,0
tpf_lane,cell_area_um2,7628.24
tpf_lane,core_area_um2,18917.5
tpf_lane,die_area_um2,18917.5
tpf_lane,excepted_endpoints,548
tpf_lane,exceptions,26
tpf_lane,hold_slack_ns,0.009758
tpf_lane,max_delays_ns,0.68
tpf_lane,period_ns,0.68
tpf_lane,power_mw,51.9054
tpf_lane,setup_slack_ns,0
tpf_lane,synth_cells,40740
tpf_lane,timed_endpoints,44100
tpf_lane,wire_length_um,333821
