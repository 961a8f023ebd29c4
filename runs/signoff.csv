name,figure,value
spf_sector,bench_dropped_stubs,0
spf_sector,bench_lookup_cycles,41
spf_sector,bench_readout_latency,104
spf_sector,bench_seed_latency,8
spf_sector,cell_area_um2,1.21901e+06
spf_sector,core_area_um2,2.13257e+06
spf_sector,die_area_um2,2.198e+06
spf_sector,excepted_endpoints,0
spf_sector,exceptions,4
spf_sector,hold_slack_ns,-0.062476
spf_sector,period_ns,8.333
spf_sector,power_mw,43.7004
spf_sector,setup_slack_ns,-0.607129
spf_sector,synth_cells,40233
spf_sector,timed_endpoints,43714
spf_sector,wire_length_um,3.54144e+06
