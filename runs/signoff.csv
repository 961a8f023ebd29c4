name,figure,value
spf_sector,bench_dropped_stubs,0
spf_sector,bench_lookup_cycles,41
spf_sector,bench_readout_latency,104
spf_sector,bench_seed_latency,8
spf_sector,cell_area_um2,1.20253e+06
spf_sector,core_area_um2,2.13257e+06
spf_sector,die_area_um2,2.198e+06
spf_sector,excepted_endpoints,0
spf_sector,exceptions,4
spf_sector,hold_slack_ns,0.046495
spf_sector,period_ns,8.333
spf_sector,power_mw,43.8047
spf_sector,setup_slack_ns,0.200643
spf_sector,synth_cells,40233
spf_sector,timed_endpoints,43714
spf_sector,wire_length_um,3.52235e+06
spf_top,bench_dropped_stubs,0
spf_top,bench_lookup_cycles,41
spf_top,bench_readout_latency,104
spf_top,bench_seed_latency,8
spf_top,cell_area_um2,557034
spf_top,core_area_um2,1.16226e+07
spf_top,die_area_um2,1.19214e+07
spf_top,excepted_endpoints,28
spf_top,exceptions,9
spf_top,hold_slack_ns,0.050637
spf_top,max_delays_ns,24.999
spf_top,period_ns,8.333
spf_top,power_mw,223.393
spf_top,setup_slack_ns,0.11776
spf_top,synth_cells,18373
spf_top,timed_endpoints,21730
spf_top,wire_length_um,3.78907e+06
