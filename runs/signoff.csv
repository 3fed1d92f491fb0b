name,figure,value
lfe,bench_latency_cycles,9
lfe,bench_throughput_mpps,39.0625
lfe,cell_area_um2,834948
lfe,core_area_um2,7.28484e+06
lfe,die_area_um2,7.40591e+06
lfe,excepted_endpoints,334
lfe,exceptions,19
lfe,hold_slack_ns,0.069371
lfe,max_delays_ns,72.8
lfe,period_ns,12.8
lfe,power_mw,168.051
lfe,setup_slack_ns,0.480565
lfe,synth_cells,35996
lfe,timed_endpoints,64910
lfe,wire_length_um,6.96943e+06
