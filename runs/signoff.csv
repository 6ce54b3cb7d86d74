name,figure,value
channel_tile,bench_channel_samples_per_cycle,10
channel_tile,bench_cycles,1912
channel_tile,bench_recentre_settle_cycles_0,279
channel_tile,bench_recentre_settle_cycles_1,279
channel_tile,bench_track_start_settle_cycles,28
channel_tile,bench_track_step_settle_cycles,361
channel_tile,bench_workload_threshold_changes,50
channel_tile,cell_area_um2,5434.88
channel_tile,core_area_um2,9767.2
channel_tile,die_area_um2,10207.9
channel_tile,excepted_endpoints,0
channel_tile,exceptions,2
channel_tile,hold_slack_ns,-0.000792
channel_tile,period_ns,1
channel_tile,power_mw,8.88551
channel_tile,setup_slack_ns,0.014246
channel_tile,synth_cells,44032
channel_tile,timed_endpoints,13758
channel_tile,wire_length_um,185273
