name,figure,value
tbm,bench_pixel_accesses_per_kcycle,4000
tbm,bench_read_latency_cycles,5
tbm,cell_area_um2,8591.59
tbm,core_area_um2,44104.5
tbm,die_area_um2,46047.7
tbm,excepted_endpoints,7572
tbm,exceptions,16
tbm,hold_slack_ns,0.004076
tbm,max_delays_ns,16.938
tbm,period_ns,0.938
tbm,power_mw,84.6994
tbm,setup_slack_ns,0.01034
tbm,synth_cells,48327
tbm,timed_endpoints,41228
tbm,wire_length_um,909311
