name,figure,value
kvg_slice,bench_busy_end_ns,57392
kvg_slice,bench_busy_start_ns,46005
kvg_slice,bench_idle_end_ns,39124
kvg_slice,bench_idle_start_ns,36455
kvg_slice,bench_lone_page_cycles,271
kvg_slice,bench_merge_cycles,64
kvg_slice,bench_page_cycles,256
kvg_slice,bench_request_latency,6
kvg_slice,cell_area_um2,5142.38
kvg_slice,core_area_um2,15015.1
kvg_slice,die_area_um2,15281.7
kvg_slice,excepted_endpoints,0
kvg_slice,exceptions,2
kvg_slice,hold_slack_ns,0.003769
kvg_slice,period_ns,1.111
kvg_slice,power_mw,33.6992
kvg_slice,setup_slack_ns,0.049605
kvg_slice,synth_cells,27381
kvg_slice,timed_endpoints,25842
kvg_slice,wire_length_um,248829
kvg_top,bench_busy_end_ns,57392
kvg_top,bench_busy_start_ns,46005
kvg_top,bench_idle_end_ns,39124
kvg_top,bench_idle_start_ns,36455
kvg_top,bench_lone_page_cycles,271
kvg_top,bench_merge_cycles,64
kvg_top,bench_page_cycles,256
kvg_top,bench_request_latency,6
kvg_top,cell_area_um2,6897.77
kvg_top,core_area_um2,149910
kvg_top,die_area_um2,150503
kvg_top,excepted_endpoints,336
kvg_top,exceptions,14
kvg_top,hold_slack_ns,0.007956
kvg_top,max_delays_ns,11.111
kvg_top,period_ns,1.111
kvg_top,power_mw,281.928
kvg_top,setup_slack_ns,0.050386
kvg_top,synth_cells,24699
kvg_top,timed_endpoints,50414
kvg_top,wire_length_um,796652
