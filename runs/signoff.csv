name,figure,value
agg,bench_cycles,9759
agg,bench_ingress_beats_per_kcycle,1000
agg,bench_lanes,8
agg,bench_steady_from_ns,513
agg,bench_steady_to_ns,9512
agg,cell_area_um2,7808.14
agg,core_area_um2,33585.5
agg,die_area_um2,35220.1
agg,excepted_endpoints,20
agg,exceptions,7
agg,hold_slack_ns,0.005042
agg,max_delays_ns,1
agg,period_ns,1
agg,power_mw,73.7951
agg,push_throughput,1000
agg,setup_slack_ns,0.014918
agg,synth_cells,39529
agg,timed_endpoints,44596
agg,wire_length_um,513705
agg_1g1,bench_cycles,9759
agg_1g1,bench_ingress_beats_per_kcycle,1000
agg_1g1,bench_lanes,8
agg_1g1,bench_steady_from_ns,513
agg_1g1,bench_steady_to_ns,9512
agg_1g1,cell_area_um2,7847.28
agg_1g1,core_area_um2,33585.5
agg_1g1,die_area_um2,35220.1
agg_1g1,excepted_endpoints,20
agg_1g1,exceptions,7
agg_1g1,hold_slack_ns,0.00504
agg_1g1,max_delays_ns,1
agg_1g1,period_ns,0.909
agg_1g1,power_mw,81.4392
agg_1g1,push_throughput,1000
agg_1g1,setup_slack_ns,0.034478
agg_1g1,synth_cells,39529
agg_1g1,timed_endpoints,44596
agg_1g1,wire_length_um,513826
