name,figure,value
arw_partition,bench_backlog_commit_wait_max_cycles,372
arw_partition,bench_bank_thrash_checks_per_kcycle,441
arw_partition,bench_checks_per_kcycle,1000
arw_partition,bench_commit_wait_max_cycles,10
arw_partition,bench_commits_per_kcycle,1000
arw_partition,bench_hot_sa_checks_per_kcycle,973
arw_partition,bench_idle_end_ns,5202.4
arw_partition,bench_idle_start_ns,1842.4
arw_partition,bench_line_rate_checks_per_kcycle,666
arw_partition,bench_line_rate_end_ns,19425.3
arw_partition,bench_line_rate_start_ns,9753
arw_partition,bench_merge_commits_to_come_checks_per_kcycle,395
arw_partition,bench_verdict_latency_cycles,11
arw_partition,bench_workload_end_ns,80715
arw_partition,bench_workload_start_ns,62772.6
arw_partition,cell_area_um2,3700.71
arw_partition,core_area_um2,11830.4
arw_partition,die_area_um2,12067.3
arw_partition,excepted_endpoints,0
arw_partition,exceptions,2
arw_partition,hold_slack_ns,0.003022
arw_partition,period_ns,1.1198
arw_partition,power_mw,14.2336
arw_partition,setup_slack_ns,0.011059
arw_partition,synth_cells,22976
arw_partition,timed_endpoints,18694
arw_partition,wire_length_um,196073
mouhoun_arw,bench_backlog_commit_wait_max_cycles,372
mouhoun_arw,bench_bank_thrash_checks_per_kcycle,441
mouhoun_arw,bench_checks_per_kcycle,1000
mouhoun_arw,bench_commit_wait_max_cycles,10
mouhoun_arw,bench_commits_per_kcycle,1000
mouhoun_arw,bench_hot_sa_checks_per_kcycle,973
mouhoun_arw,bench_idle_end_ns,5202.4
mouhoun_arw,bench_idle_start_ns,1842.4
mouhoun_arw,bench_line_rate_checks_per_kcycle,666
mouhoun_arw,bench_line_rate_end_ns,19425.3
mouhoun_arw,bench_line_rate_start_ns,9753
mouhoun_arw,bench_merge_commits_to_come_checks_per_kcycle,395
mouhoun_arw,bench_verdict_latency_cycles,11
mouhoun_arw,bench_workload_end_ns,80715
mouhoun_arw,bench_workload_start_ns,62772.6
mouhoun_arw,cell_area_um2,5691.43
mouhoun_arw,core_area_um2,86146.7
mouhoun_arw,die_area_um2,86784.5
mouhoun_arw,excepted_endpoints,0
mouhoun_arw,exceptions,2
mouhoun_arw,hold_slack_ns,-0.003318
mouhoun_arw,period_ns,1.1198
mouhoun_arw,power_mw,82.0131
mouhoun_arw,setup_slack_ns,-0.010514
mouhoun_arw,synth_cells,31957
mouhoun_arw,timed_endpoints,28928
mouhoun_arw,wire_length_um,484234
