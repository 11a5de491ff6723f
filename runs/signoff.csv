name,figure,value
tanglang_l1t-func,bench_fill_latency_max,6
tanglang_l1t-func,bench_hit_latency_max,6
tanglang_l1t-func,bench_limit48_hit_latency_max,4
tanglang_l1t-func,bench_narrow_fill_latency_max,6
tanglang_l1t-func,bench_narrow_hit_latency_max,4
tanglang_l1t-func,bench_narrow_rpc,0.492
tanglang_l1t-func,bench_power_from_ns,7111
tanglang_l1t-func,bench_power_to_ns,7353
tanglang_l1t-func,bench_random_fill_latency_max,31
tanglang_l1t-func,bench_random_hit_latency_max,6
tanglang_l1t-func,bench_random_latency_max,715
tanglang_l1t-func,bench_saturated_hit_latency_max,7
tanglang_l1t-func,bench_shift_power_from_ns,383
tanglang_l1t-func,bench_shift_power_to_ns,1383
tanglang_l1t-func,bench_stalls_hit_latency_max,6
tanglang_l1t-func,bench_sustained_rpc,0.936
tanglang_l1t-func,cell_area_um2,15392
tanglang_l1t-func,core_area_um2,68224
tanglang_l1t-func,die_area_um2,70597.7
tanglang_l1t-func,excepted_endpoints,380
tanglang_l1t-func,exceptions,9
tanglang_l1t-func,hold_slack_ns,0.005153
tanglang_l1t-func,max_delays_ns,0.8333
tanglang_l1t-func,period_ns,0.8333
tanglang_l1t-func,power_mw,184.839
tanglang_l1t-func,setup_slack_ns,0.039621
tanglang_l1t-func,synth_cells,87418
tanglang_l1t-func,timed_endpoints,101259
tanglang_l1t-func,wire_length_um,1.35702e+06
tanglang_l1t-shift,bench_fill_latency_max,6
tanglang_l1t-shift,bench_hit_latency_max,6
tanglang_l1t-shift,bench_limit48_hit_latency_max,4
tanglang_l1t-shift,bench_narrow_fill_latency_max,6
tanglang_l1t-shift,bench_narrow_hit_latency_max,4
tanglang_l1t-shift,bench_narrow_rpc,0.492
tanglang_l1t-shift,bench_power_from_ns,7111
tanglang_l1t-shift,bench_power_to_ns,7353
tanglang_l1t-shift,bench_random_fill_latency_max,31
tanglang_l1t-shift,bench_random_hit_latency_max,6
tanglang_l1t-shift,bench_random_latency_max,715
tanglang_l1t-shift,bench_saturated_hit_latency_max,7
tanglang_l1t-shift,bench_shift_power_from_ns,383
tanglang_l1t-shift,bench_shift_power_to_ns,1383
tanglang_l1t-shift,bench_stalls_hit_latency_max,6
tanglang_l1t-shift,bench_sustained_rpc,0.936
tanglang_l1t-shift,cell_area_um2,15392
tanglang_l1t-shift,core_area_um2,68224
tanglang_l1t-shift,die_area_um2,70597.7
tanglang_l1t-shift,excepted_endpoints,380
tanglang_l1t-shift,exceptions,9
tanglang_l1t-shift,hold_slack_ns,0.005153
tanglang_l1t-shift,max_delays_ns,0.8333
tanglang_l1t-shift,period_ns,0.8333
tanglang_l1t-shift,power_mw,22.2701
tanglang_l1t-shift,setup_slack_ns,0.039621
tanglang_l1t-shift,synth_cells,87418
tanglang_l1t-shift,timed_endpoints,101259
tanglang_l1t-shift,wire_length_um,1.35702e+06
