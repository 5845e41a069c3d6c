name,figure,value
clu,bench_event_cycles,384
clu,bench_event_latency_cycles,448
clu,cell_area_um2,10982.5
clu,core_area_um2,31965.2
clu,die_area_um2,32764.2
clu,excepted_endpoints,4000
clu,exceptions,12
clu,hold_slack_ns,0.003749
clu,max_delays_ns,11.111
clu,period_ns,1.111
clu,power_mw,96.4344
clu,setup_slack_ns,0.068486
clu,synth_cells,53877
clu,timed_endpoints,71622
clu,wire_length_um,529320
clu_eco1,bench_event_cycles,384
clu_eco1,bench_event_latency_cycles,448
clu_eco1,cell_area_um2,10638.2
clu_eco1,core_area_um2,31965.2
clu_eco1,die_area_um2,32764.2
clu_eco1,excepted_endpoints,3988
clu_eco1,exceptions,12
clu_eco1,hold_slack_ns,0.004876
clu_eco1,max_delays_ns,11.111
clu_eco1,period_ns,1.111
clu_eco1,power_mw,95.6754
clu_eco1,setup_slack_ns,0.062142
clu_eco1,synth_cells,53797
clu_eco1,timed_endpoints,71606
clu_eco1,wire_length_um,526432
