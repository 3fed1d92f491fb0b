name,figure,value
lfe,bench_latency_cycles,9
lfe,bench_throughput_mpps,39.0625
lfe,cell_area_um2,839993
lfe,core_area_um2,7.28484e+06
lfe,die_area_um2,7.40591e+06
lfe,excepted_endpoints,336
lfe,exceptions,19
lfe,hold_slack_ns,0.084196
lfe,max_delays_ns,72.8
lfe,period_ns,12.8
lfe,power_mw,169.339
lfe,setup_slack_ns,0.540744
lfe,synth_cells,35996
lfe,timed_endpoints,64913
lfe,wire_length_um,7.02109e+06
