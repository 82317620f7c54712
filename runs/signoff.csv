name,figure,value
dm_partition,bench_amplitudes_per_cycle,32
dm_partition,bench_full_end_ns,60652.6
dm_partition,bench_full_start_ns,59452
dm_partition,bench_idle_end_ns,62362.2
dm_partition,bench_idle_start_ns,60762.2
dm_partition,bench_latency_cycles,39
dm_partition,bench_latency_short_cycles,41
dm_partition,bench_latency_sustained_cycles,38
dm_partition,cell_area_um2,2028.87
dm_partition,core_area_um2,18324.1
dm_partition,die_area_um2,18324.1
dm_partition,excepted_endpoints,8
dm_partition,exceptions,6
dm_partition,hold_slack_ns,0.015049
dm_partition,period_ns,0.8
dm_partition,power_mw,37.8603
dm_partition,setup_slack_ns,0.031355
dm_partition,synth_cells,11198
dm_partition,timed_endpoints,11185
dm_partition,wire_length_um,126579
vitoria_dm,bench_amplitudes_per_cycle,32
vitoria_dm,bench_full_end_ns,60652.6
vitoria_dm,bench_full_start_ns,59452
vitoria_dm,bench_idle_end_ns,62362.2
vitoria_dm,bench_idle_start_ns,60762.2
vitoria_dm,bench_latency_cycles,39
vitoria_dm,bench_latency_short_cycles,41
vitoria_dm,bench_latency_sustained_cycles,38
vitoria_dm,bench_realign_one_earliest_bypass_ns,20.2
vitoria_dm,bench_realign_one_earliest_ns,16.4
vitoria_dm,bench_realign_zero_latest_bypass_ns,19.6
vitoria_dm,bench_realign_zero_latest_ns,13.8
vitoria_dm,bench_realignments,196
vitoria_dm,cell_area_um2,2817.37
vitoria_dm,core_area_um2,33988.1
vitoria_dm,core_period_ns,0.8
vitoria_dm,die_area_um2,187732
vitoria_dm,excepted_endpoints,264
vitoria_dm,exceptions,28
vitoria_dm,hold_slack_ns,0.013173
vitoria_dm,max_delays_ns,0.8
vitoria_dm,period_ns,5.12
vitoria_dm,power_mw,321.089
vitoria_dm,setup_slack_ns,0.032882
vitoria_dm,synth_cells,14004
vitoria_dm,timed_endpoints,15842
vitoria_dm,wire_length_um,300385
vitoria_dm_realign,bench_amplitudes_per_cycle,32
vitoria_dm_realign,bench_full_end_ns,61084.7
vitoria_dm_realign,bench_full_start_ns,59583.7
vitoria_dm_realign,bench_idle_end_ns,63222.7
vitoria_dm_realign,bench_idle_start_ns,61222.7
vitoria_dm_realign,bench_latency_cycles,39
vitoria_dm_realign,bench_latency_short_cycles,41
vitoria_dm_realign,bench_latency_sustained_cycles,38
vitoria_dm_realign,bench_realign_one_earliest_bypass_ns,23
vitoria_dm_realign,bench_realign_one_earliest_ns,16.4
vitoria_dm_realign,bench_realign_zero_latest_bypass_ns,21
vitoria_dm_realign,bench_realign_zero_latest_ns,13.4
vitoria_dm_realign,bench_realignments,199
vitoria_dm_realign,cell_area_um2,2716.94
vitoria_dm_realign,cells_removed_or_resized,4
vitoria_dm_realign,core_area_um2,33988.1
vitoria_dm_realign,die_area_um2,187732
vitoria_dm_realign,excepted_endpoints,258
vitoria_dm_realign,exceptions,26
vitoria_dm_realign,hold_slack_ns,0.012342
vitoria_dm_realign,max_delays_ns,1
vitoria_dm_realign,period_ns,6.4
vitoria_dm_realign,power_mw,266.209
vitoria_dm_realign,setup_slack_ns,0.055331
vitoria_dm_realign,synth_cells,12894
vitoria_dm_realign,timed_endpoints,15284
vitoria_dm_realign,wire_length_um,286855
dm_partition_eco_result,bench_amplitudes_per_cycle,32
dm_partition_eco_result,bench_full_end_ns,60652.6
dm_partition_eco_result,bench_full_start_ns,59452
dm_partition_eco_result,bench_idle_end_ns,62362.2
dm_partition_eco_result,bench_idle_start_ns,60762.2
dm_partition_eco_result,bench_latency_cycles,39
dm_partition_eco_result,bench_latency_short_cycles,41
dm_partition_eco_result,bench_latency_sustained_cycles,38
dm_partition_eco_result,cell_area_um2,2028.87
dm_partition_eco_result,core_area_um2,18324.1
dm_partition_eco_result,die_area_um2,18324.1
dm_partition_eco_result,excepted_endpoints,8
dm_partition_eco_result,exceptions,6
dm_partition_eco_result,hold_slack_ns,0.015049
dm_partition_eco_result,period_ns,0.8
dm_partition_eco_result,power_mw,37.859
dm_partition_eco_result,setup_slack_ns,0.031053
dm_partition_eco_result,synth_cells,11198
dm_partition_eco_result,timed_endpoints,11185
dm_partition_eco_result,wire_length_um,126598
vitoria_dm_eco_error3,bench_amplitudes_per_cycle,32
vitoria_dm_eco_error3,bench_full_end_ns,60652.6
vitoria_dm_eco_error3,bench_full_start_ns,59452
vitoria_dm_eco_error3,bench_idle_end_ns,62362.2
vitoria_dm_eco_error3,bench_idle_start_ns,60762.2
vitoria_dm_eco_error3,bench_latency_cycles,39
vitoria_dm_eco_error3,bench_latency_short_cycles,41
vitoria_dm_eco_error3,bench_latency_sustained_cycles,38
vitoria_dm_eco_error3,bench_realign_one_earliest_bypass_ns,20.2
vitoria_dm_eco_error3,bench_realign_one_earliest_ns,16.4
vitoria_dm_eco_error3,bench_realign_zero_latest_bypass_ns,19.6
vitoria_dm_eco_error3,bench_realign_zero_latest_ns,13.8
vitoria_dm_eco_error3,bench_realignments,196
vitoria_dm_eco_error3,cell_area_um2,2817.37
vitoria_dm_eco_error3,core_area_um2,33988.1
vitoria_dm_eco_error3,core_period_ns,0.8
vitoria_dm_eco_error3,die_area_um2,187732
vitoria_dm_eco_error3,excepted_endpoints,264
vitoria_dm_eco_error3,exceptions,28
vitoria_dm_eco_error3,hold_slack_ns,0.013175
vitoria_dm_eco_error3,max_delays_ns,0.8
vitoria_dm_eco_error3,period_ns,5.12
vitoria_dm_eco_error3,power_mw,321.09
vitoria_dm_eco_error3,setup_slack_ns,0.032882
vitoria_dm_eco_error3,synth_cells,14004
vitoria_dm_eco_error3,timed_endpoints,15842
vitoria_dm_eco_error3,wire_length_um,300422
vitoria_dm_eco_id,bench_amplitudes_per_cycle,32
vitoria_dm_eco_id,bench_full_end_ns,60652.6
vitoria_dm_eco_id,bench_full_start_ns,59452
vitoria_dm_eco_id,bench_idle_end_ns,62362.2
vitoria_dm_eco_id,bench_idle_start_ns,60762.2
vitoria_dm_eco_id,bench_latency_cycles,39
vitoria_dm_eco_id,bench_latency_short_cycles,41
vitoria_dm_eco_id,bench_latency_sustained_cycles,38
vitoria_dm_eco_id,bench_realign_one_earliest_bypass_ns,20.2
vitoria_dm_eco_id,bench_realign_one_earliest_ns,16.4
vitoria_dm_eco_id,bench_realign_zero_latest_bypass_ns,19.6
vitoria_dm_eco_id,bench_realign_zero_latest_ns,13.8
vitoria_dm_eco_id,bench_realignments,196
vitoria_dm_eco_id,cell_area_um2,2817.37
vitoria_dm_eco_id,core_area_um2,33988.1
vitoria_dm_eco_id,core_period_ns,0.8
vitoria_dm_eco_id,die_area_um2,187732
vitoria_dm_eco_id,excepted_endpoints,264
vitoria_dm_eco_id,exceptions,28
vitoria_dm_eco_id,hold_slack_ns,0.013173
vitoria_dm_eco_id,max_delays_ns,0.8
vitoria_dm_eco_id,period_ns,5.12
vitoria_dm_eco_id,power_mw,321.089
vitoria_dm_eco_id,setup_slack_ns,0.032882
vitoria_dm_eco_id,synth_cells,14004
vitoria_dm_eco_id,timed_endpoints,15848
vitoria_dm_eco_id,wire_length_um,300384
