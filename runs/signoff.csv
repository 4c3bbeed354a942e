name,figure,value
pi0_rejector,bench_cycles_per_cluster,8
pi0_rejector,bench_idle_end_ns,11056.4
pi0_rejector,bench_idle_start_ns,8227.4
pi0_rejector,bench_latency_cycles,26
pi0_rejector,bench_steady_end_ns,187868
pi0_rejector,bench_steady_start_ns,185846
pi0_rejector,cell_area_um2,9666.5
pi0_rejector,core_area_um2,39920
pi0_rejector,die_area_um2,40787.8
pi0_rejector,excepted_endpoints,158
pi0_rejector,exceptions,18
pi0_rejector,hold_slack_ns,0.007818
pi0_rejector,max_delays_ns,10.943
pi0_rejector,period_ns,0.943
pi0_rejector,power_mw,85.8
pi0_rejector,setup_slack_ns,0.039012
pi0_rejector,synth_cells,65310
pi0_rejector,timed_endpoints,28055
pi0_rejector,wire_length_um,456421
pi0_rejector-eco_a,bench_cycles_per_cluster,8
pi0_rejector-eco_a,bench_idle_end_ns,11056.4
pi0_rejector-eco_a,bench_idle_start_ns,8227.4
pi0_rejector-eco_a,bench_latency_cycles,26
pi0_rejector-eco_a,bench_steady_end_ns,187868
pi0_rejector-eco_a,bench_steady_start_ns,185846
pi0_rejector-eco_a,cell_area_um2,9686.37
pi0_rejector-eco_a,core_area_um2,39920
pi0_rejector-eco_a,die_area_um2,40787.8
pi0_rejector-eco_a,excepted_endpoints,158
pi0_rejector-eco_a,exceptions,18
pi0_rejector-eco_a,hold_slack_ns,0.007807
pi0_rejector-eco_a,max_delays_ns,10.943
pi0_rejector-eco_a,period_ns,0.943
pi0_rejector-eco_a,power_mw,85.8706
pi0_rejector-eco_a,setup_slack_ns,0.019292
pi0_rejector-eco_a,synth_cells,64762
pi0_rejector-eco_a,timed_endpoints,28056
pi0_rejector-eco_a,wire_length_um,457870
pi0_rejector-eco_b,bench_cycles_per_cluster,8
pi0_rejector-eco_b,bench_idle_end_ns,11056.4
pi0_rejector-eco_b,bench_idle_start_ns,8227.4
pi0_rejector-eco_b,bench_latency_cycles,26
pi0_rejector-eco_b,bench_steady_end_ns,187868
pi0_rejector-eco_b,bench_steady_start_ns,185846
pi0_rejector-eco_b,cell_area_um2,9667.66
pi0_rejector-eco_b,core_area_um2,39920
pi0_rejector-eco_b,die_area_um2,40787.8
pi0_rejector-eco_b,excepted_endpoints,158
pi0_rejector-eco_b,exceptions,18
pi0_rejector-eco_b,hold_slack_ns,0.007877
pi0_rejector-eco_b,max_delays_ns,10.943
pi0_rejector-eco_b,period_ns,0.943
pi0_rejector-eco_b,power_mw,85.8033
pi0_rejector-eco_b,setup_slack_ns,0.019336
pi0_rejector-eco_b,synth_cells,65105
pi0_rejector-eco_b,timed_endpoints,28056
pi0_rejector-eco_b,wire_length_um,457033
pi0_rejector_4lane,bench_cycles_per_cluster,6
pi0_rejector_4lane,bench_idle_end_ns,11046.1
pi0_rejector_4lane,bench_idle_start_ns,8217.1
pi0_rejector_4lane,bench_latency_cycles,24
pi0_rejector_4lane,bench_steady_end_ns,166754
pi0_rejector_4lane,bench_steady_start_ns,165244
pi0_rejector_4lane,cell_area_um2,11253.5
pi0_rejector_4lane,core_area_um2,48066.2
pi0_rejector_4lane,die_area_um2,49018
pi0_rejector_4lane,excepted_endpoints,158
pi0_rejector_4lane,exceptions,18
pi0_rejector_4lane,hold_slack_ns,0.005187
pi0_rejector_4lane,max_delays_ns,10.943
pi0_rejector_4lane,period_ns,0.943
pi0_rejector_4lane,power_mw,103.32
pi0_rejector_4lane,setup_slack_ns,0.038983
pi0_rejector_4lane,synth_cells,79646
pi0_rejector_4lane,timed_endpoints,33766
pi0_rejector_4lane,wire_length_um,550098
