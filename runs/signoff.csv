name,figure,value
channel_tile,bench_channel_samples_per_cycle,10
channel_tile,bench_cycles,1912
channel_tile,bench_recentre_settle_cycles_0,279
channel_tile,bench_recentre_settle_cycles_1,279
channel_tile,bench_track_start_settle_cycles,28
channel_tile,bench_track_step_settle_cycles,361
channel_tile,bench_workload_threshold_changes,50
channel_tile,cell_area_um2,5681.55
channel_tile,core_area_um2,9867.74
channel_tile,die_area_um2,10310.5
channel_tile,excepted_endpoints,0
channel_tile,exceptions,2
channel_tile,hold_slack_ns,0.017898
channel_tile,period_ns,1
channel_tile,power_mw,9.16519
channel_tile,setup_slack_ns,0.01277
channel_tile,synth_cells,45534
channel_tile,timed_endpoints,13714
channel_tile,wire_length_um,185659
trigger_top,bench_channel_samples_per_cycle,10
trigger_top,bench_cycles,7271
trigger_top,bench_trigger_latency_cycles,11
trigger_top,cell_area_um2,1051.39
trigger_top,core_area_um2,103478
trigger_top,die_area_um2,105045
trigger_top,excepted_endpoints,353
trigger_top,exceptions,15
trigger_top,hold_slack_ns,0.014941
trigger_top,max_delays_ns,1
trigger_top,period_ns,1
trigger_top,power_mw,77.0078
trigger_top,setup_slack_ns,0.004408
trigger_top,synth_cells,6124
trigger_top,timed_endpoints,6583
trigger_top,wire_length_um,274120
