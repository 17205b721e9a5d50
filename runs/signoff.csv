name,figure,value
rfe_lane,bench_edge_latency_cycles,16
rfe_lane,bench_equal_vector_rows_per_kcycle,670
rfe_lane,bench_hit_latency_cycles,11
rfe_lane,bench_rows_per_kcycle,753
rfe_lane,cell_area_um2,4823.52
rfe_lane,core_area_um2,20027.1
rfe_lane,die_area_um2,20344.3
rfe_lane,excepted_endpoints,0
rfe_lane,exceptions,2
rfe_lane,hold_slack_ns,0.005457
rfe_lane,period_ns,0.909
rfe_lane,power_mw,37.0321
rfe_lane,setup_slack_ns,0.009974
rfe_lane,synth_cells,24598
rfe_lane,timed_endpoints,23698
rfe_lane,wire_length_um,206024
rfe_lane-revb,bench_edge_latency_cycles,16
rfe_lane-revb,bench_equal_vector_rows_per_kcycle,670
rfe_lane-revb,bench_hit_latency_cycles,11
rfe_lane-revb,bench_rows_per_kcycle,753
rfe_lane-revb,cell_area_um2,4977.09
rfe_lane-revb,core_area_um2,20027.1
rfe_lane-revb,die_area_um2,20344.3
rfe_lane-revb,excepted_endpoints,0
rfe_lane-revb,exceptions,2
rfe_lane-revb,hold_slack_ns,0.008266
rfe_lane-revb,period_ns,0.909
rfe_lane-revb,power_mw,37.048
rfe_lane-revb,setup_slack_ns,0.014334
rfe_lane-revb,synth_cells,24598
rfe_lane-revb,timed_endpoints,23698
rfe_lane-revb,wire_length_um,206826
rfe_top,bench_edge_latency_cycles,16
rfe_top,bench_equal_vector_rows_per_kcycle,670
rfe_top,bench_hit_latency_cycles,11
rfe_top,bench_rows_per_kcycle,753
rfe_top,cell_area_um2,5647.96
rfe_top,core_area_um2,114452
rfe_top,die_area_um2,115229
rfe_top,excepted_endpoints,132
rfe_top,exceptions,5
rfe_top,hold_slack_ns,-0.000894
rfe_top,multicycles,3
rfe_top,period_ns,0.909
rfe_top,power_mw,195.821
rfe_top,setup_slack_ns,-0.064865
rfe_top,synth_cells,23539
rfe_top,timed_endpoints,26180
rfe_top,wire_length_um,531356
rfe_top-revb,bench_edge_latency_cycles,16
rfe_top-revb,bench_equal_vector_rows_per_kcycle,670
rfe_top-revb,bench_hit_latency_cycles,11
rfe_top-revb,bench_rows_per_kcycle,753
rfe_top-revb,cell_area_um2,6488.77
rfe_top-revb,core_area_um2,114452
rfe_top-revb,die_area_um2,115229
rfe_top-revb,excepted_endpoints,132
rfe_top-revb,exceptions,5
rfe_top-revb,hold_slack_ns,0.005407
rfe_top-revb,multicycles,3
rfe_top-revb,period_ns,0.909
rfe_top-revb,power_mw,196.337
rfe_top-revb,setup_slack_ns,-0.147271
rfe_top-revb,synth_cells,23539
rfe_top-revb,timed_endpoints,26180
rfe_top-revb,wire_length_um,574963
