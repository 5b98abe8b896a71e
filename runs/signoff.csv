name,figure,value
kvg_slice,bench_busy_end_ns,64384
kvg_slice,bench_busy_start_ns,51584
kvg_slice,bench_idle_end_ns,43849
kvg_slice,bench_idle_start_ns,40849
kvg_slice,bench_lone_page_cycles,271
kvg_slice,bench_merge_cycles,64
kvg_slice,bench_page_cycles,256
kvg_slice,bench_request_latency,6
kvg_slice,cell_area_um2,5089.53
kvg_slice,core_area_um2,15051.8
kvg_slice,die_area_um2,15318.8
kvg_slice,excepted_endpoints,0
kvg_slice,exceptions,2
kvg_slice,hold_slack_ns,0.006054
kvg_slice,period_ns,1.25
kvg_slice,power_mw,32.4496
kvg_slice,setup_slack_ns,0.064826
kvg_slice,synth_cells,27628
kvg_slice,timed_endpoints,25798
kvg_slice,wire_length_um,239327
kvg_top,bench_busy_end_ns,64384
kvg_top,bench_busy_start_ns,51584
kvg_top,bench_idle_end_ns,43849
kvg_top,bench_idle_start_ns,40849
kvg_top,bench_lone_page_cycles,271
kvg_top,bench_merge_cycles,64
kvg_top,bench_page_cycles,256
kvg_top,bench_request_latency,6
kvg_top,cell_area_um2,6092.24
kvg_top,core_area_um2,163203
kvg_top,die_area_um2,163821
kvg_top,excepted_endpoints,336
kvg_top,exceptions,14
kvg_top,hold_slack_ns,0.007381
kvg_top,max_delays_ns,11.25
kvg_top,period_ns,1.25
kvg_top,power_mw,269.57
kvg_top,setup_slack_ns,0.136623
kvg_top,synth_cells,21484
kvg_top,timed_endpoints,47910
kvg_top,wire_length_um,841208
