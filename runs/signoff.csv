name,figure,value
dm_partition,bench_amplitudes_per_cycle,32
dm_partition,bench_full_end_ns,61055.5
dm_partition,bench_full_start_ns,59554.5
dm_partition,bench_idle_end_ns,63193.5
dm_partition,bench_idle_start_ns,61193.5
dm_partition,bench_latency_cycles,39
dm_partition,bench_latency_short_cycles,41
dm_partition,bench_latency_sustained_cycles,38
dm_partition,cell_area_um2,1971.58
dm_partition,core_area_um2,18324.1
dm_partition,die_area_um2,18324.1
dm_partition,excepted_endpoints,8
dm_partition,exceptions,6
dm_partition,hold_slack_ns,0.009601
dm_partition,period_ns,1
dm_partition,power_mw,31.4567
dm_partition,setup_slack_ns,0.10443
dm_partition,synth_cells,10748
dm_partition,timed_endpoints,10596
dm_partition,wire_length_um,122883
