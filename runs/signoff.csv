name,figure,value
dm_partition,bench_amplitudes_per_cycle,32
dm_partition,bench_full_end_ns,61055.5
dm_partition,bench_full_start_ns,59554.5
dm_partition,bench_idle_end_ns,63193.5
dm_partition,bench_idle_start_ns,61193.5
dm_partition,bench_latency_cycles,39
dm_partition,bench_latency_short_cycles,41
dm_partition,bench_latency_sustained_cycles,38
dm_partition,cell_area_um2,1946.42
dm_partition,core_area_um2,18324.1
dm_partition,die_area_um2,18324.1
dm_partition,excepted_endpoints,8
dm_partition,exceptions,6
dm_partition,hold_slack_ns,0.015928
dm_partition,period_ns,1
dm_partition,power_mw,31.4541
dm_partition,setup_slack_ns,0.104304
dm_partition,synth_cells,10748
dm_partition,timed_endpoints,10596
dm_partition,wire_length_um,122395
vitoria_dm,bench_amplitudes_per_cycle,32
vitoria_dm,bench_full_end_ns,61055.5
vitoria_dm,bench_full_start_ns,59554.5
vitoria_dm,bench_idle_end_ns,63193.5
vitoria_dm,bench_idle_start_ns,61193.5
vitoria_dm,bench_latency_cycles,39
vitoria_dm,bench_latency_short_cycles,41
vitoria_dm,bench_latency_sustained_cycles,38
vitoria_dm,cell_area_um2,2712.54
vitoria_dm,core_area_um2,33988.1
vitoria_dm,die_area_um2,187732
vitoria_dm,excepted_endpoints,254
vitoria_dm,exceptions,26
vitoria_dm,hold_slack_ns,0.012304
vitoria_dm,max_delays_ns,1
vitoria_dm,period_ns,6.4
vitoria_dm,power_mw,266.199
vitoria_dm,setup_slack_ns,0.055285
vitoria_dm,synth_cells,13253
vitoria_dm,timed_endpoints,15260
vitoria_dm,wire_length_um,285213
