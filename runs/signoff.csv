name,figure,value
clu,bench_event_cycles,384
clu,bench_event_latency_cycles,448
clu,cell_area_um2,10637.2
clu,core_area_um2,31965.2
clu,die_area_um2,32764.2
clu,excepted_endpoints,3988
clu,exceptions,12
clu,hold_slack_ns,0.004876
clu,max_delays_ns,11.111
clu,period_ns,1.111
clu,power_mw,95.6754
clu,setup_slack_ns,0.059848
clu,synth_cells,53889
clu,timed_endpoints,71604
clu,wire_length_um,526329
