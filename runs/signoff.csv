name,figure,value
kvg_slice,bench_busy_end_ns,65602
kvg_slice,bench_busy_start_ns,52802
kvg_slice,bench_idle_end_ns,45062
kvg_slice,bench_idle_start_ns,42062
kvg_slice,bench_merge_cycles,64
kvg_slice,bench_page_cycles,256
kvg_slice,bench_request_latency,6
kvg_slice,cell_area_um2,5170.42
kvg_slice,core_area_um2,15051.8
kvg_slice,die_area_um2,15318.8
kvg_slice,excepted_endpoints,0
kvg_slice,exceptions,2
kvg_slice,hold_slack_ns,0.005666
kvg_slice,period_ns,1.25
kvg_slice,power_mw,32.5343
kvg_slice,setup_slack_ns,0.055364
kvg_slice,synth_cells,27456
kvg_slice,timed_endpoints,25764
kvg_slice,wire_length_um,272474
