name,figure,value
dcr_slice,bench_cycles,4255
dcr_slice,bench_hit_latency,9
dcr_slice,bench_latency_checks,40
dcr_slice,bench_tap_rate,8
dcr_slice,bench_tap_rate_fetch,8
dcr_slice,bench_tap_rate_fetch_beyond,7.76
dcr_slice,bench_window_end_ns,3140.6
dcr_slice,bench_window_start_ns,2140.6
dcr_slice,cell_area_um2,4832.02
dcr_slice,core_area_um2,11608.9
dcr_slice,die_area_um2,12083.4
dcr_slice,excepted_endpoints,16
dcr_slice,exceptions,7
dcr_slice,hold_slack_ns,0.008092
dcr_slice,max_delays_ns,1
dcr_slice,period_ns,1
dcr_slice,power_mw,58.1964
dcr_slice,setup_slack_ns,0.016296
dcr_slice,synth_cells,24044
dcr_slice,timed_endpoints,34078
dcr_slice,wire_length_um,292249
dcr_top,bench_cycles,4255
dcr_top,bench_hit_latency,9
dcr_top,bench_latency_checks,40
dcr_top,bench_tap_rate,8
dcr_top,bench_tap_rate_fetch,8
dcr_top,bench_tap_rate_fetch_beyond,7.76
dcr_top,bench_window_end_ns,3140.6
dcr_top,bench_window_start_ns,2140.6
dcr_top,cell_area_um2,2288.46
dcr_top,core_area_um2,119437
dcr_top,die_area_um2,119510
dcr_top,excepted_endpoints,57
dcr_top,exceptions,9
dcr_top,hold_slack_ns,0.0083
dcr_top,max_delays_ns,10
dcr_top,period_ns,1
dcr_top,power_mw,471.046
dcr_top,setup_slack_ns,0.020453
dcr_top,synth_cells,12224
dcr_top,timed_endpoints,20695
dcr_top,wire_length_um,193385
