name,figure,value
channel_tile,bench_channel_samples_per_cycle,10
channel_tile,bench_cycles,1945
channel_tile,bench_recentre_idle_relock_cycles,59
channel_tile,bench_recentre_settle_cycles_0,298
channel_tile,bench_recentre_settle_cycles_1,280
channel_tile,bench_steady_from_ns,289
channel_tile,bench_steady_to_ns,1669
channel_tile,bench_track_lock_walking_top_cycles,1873
channel_tile,bench_track_start_lock_cycles,60
channel_tile,bench_track_start_settle_cycles,42
channel_tile,bench_track_step_false_runts,11
channel_tile,bench_track_step_hold_cycles,36
channel_tile,bench_track_step_next_bin_runts,24
channel_tile,bench_track_step_relock_cycles,600
channel_tile,bench_workload_threshold_changes,57
channel_tile,cell_area_um2,5649.72
channel_tile,core_area_um2,10070.2
channel_tile,die_area_um2,10517.2
channel_tile,excepted_endpoints,0
channel_tile,exceptions,2
channel_tile,hold_slack_ns,0.009159
channel_tile,period_ns,1
channel_tile,power_mw,8.93423
channel_tile,setup_slack_ns,0.030936
channel_tile,synth_cells,46619
channel_tile,timed_endpoints,14336
channel_tile,wire_length_um,192649
trigger_top,bench_bridge_settle_cycles,65
trigger_top,bench_channel_samples_per_cycle,10
trigger_top,bench_cycles,7361
trigger_top,bench_steady_from_ns,1068
trigger_top,bench_steady_to_ns,1678
trigger_top,bench_track_step_runt_records,10
trigger_top,bench_trigger_latency_cycles,11
trigger_top,cell_area_um2,1079.42
trigger_top,core_area_um2,106017
trigger_top,die_area_um2,107599
trigger_top,excepted_endpoints,353
trigger_top,exceptions,15
trigger_top,hold_slack_ns,0.018317
trigger_top,max_delays_ns,1
trigger_top,period_ns,1
trigger_top,power_mw,75.3304
trigger_top,setup_slack_ns,0.076435
trigger_top,synth_cells,6093
trigger_top,timed_endpoints,6587
trigger_top,wire_length_um,281014
