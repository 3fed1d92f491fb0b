name,figure,value
lfe,bench_latency_cycles,9
lfe,bench_throughput_mpps,39.0625
lfe,cell_area_um2,761857
lfe,core_area_um2,7.28382e+06
lfe,die_area_um2,7.40489e+06
lfe,excepted_endpoints,338
lfe,exceptions,18
lfe,hold_slack_ns,-3.43512
lfe,max_delays_ns,72.8
lfe,period_ns,12.8
lfe,power_mw,151.438
lfe,setup_slack_ns,-1.26896
lfe,synth_cells,35915
lfe,timed_endpoints,57445
lfe,wire_length_um,7.31067e+06
