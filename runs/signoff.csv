name,figure,value
loughor_svd,bench_chain_latency_cycles,4
loughor_svd,bench_pair_step_cycles,32
loughor_svd,bench_sweep_cycles,3840
loughor_svd,bench_workload_from_ns,44148.6
loughor_svd,bench_workload_to_ns,66541.6
loughor_svd,cell_area_um2,8875.58
loughor_svd,core_area_um2,125700
loughor_svd,die_area_um2,127993
loughor_svd,excepted_endpoints,5724
loughor_svd,exceptions,16
loughor_svd,hold_slack_ns,0.005756
loughor_svd,max_delays_ns,10.9042
loughor_svd,period_ns,0.9042
loughor_svd,power_mw,177.395
loughor_svd,setup_slack_ns,0.002458
loughor_svd,synth_cells,52407
loughor_svd,timed_endpoints,36926
loughor_svd,wire_length_um,693074
svd_partition,bench_chain_latency_cycles,4
svd_partition,bench_pair_step_cycles,32
svd_partition,bench_sweep_cycles,3840
svd_partition,bench_workload_from_ns,44148.6
svd_partition,bench_workload_to_ns,66541.6
svd_partition,cell_area_um2,6026.96
svd_partition,core_area_um2,20952
svd_partition,die_area_um2,21589.4
svd_partition,excepted_endpoints,0
svd_partition,exceptions,4
svd_partition,hold_slack_ns,2e-05
svd_partition,period_ns,0.9042
svd_partition,power_mw,37.0077
svd_partition,setup_slack_ns,0.006573
svd_partition,synth_cells,43967
svd_partition,timed_endpoints,20382
svd_partition,wire_length_um,277668
