# trigger_top: limits of the specification for the top level

kind = "block"
kit = "asap7"
cells = 26000                      # ceiling: twice the top's own planned 13,000 cells

[timing]

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0                    # sample clock, 10 GS/s over ten lanes
uncertainty_ns = [0.008, 0.030]    # hold, setup

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 10.0                   # register port clock, asynchronous to clk
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk", "reg_clk"]
modes = ["shift"]
period_ns = 10.0                   # scan shift
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["adc*"]
modes = ["func"]
input_ns = [0.0, 0.4]              # the ADC interface is adjacent

[[timing.port]]
name = ["trig_*"]
modes = ["func"]
output_ns = [0.0, 0.5]             # the timebase is across the die

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[limits]
ir_drop_pct = 1.8                  # top share of 3% at 1.25x the peak workload power (2.4% at 1x), from the bumps

[routing]
top_layer = "M7"                   # M8 and M9 carry power only
top_supply_layer = "M9"

[[goal]]
figure = "bench_channel_samples_per_cycle"
min = 10.0

[[goal]]
figure = "bench_trigger_latency_cycles"
max = 12.0

[[goal]]
figure = "die_area_um2"
max = 107800.0                     # two rows of four tiles, 8 um channels, spine (105,045 um2 at freeze), with room for the tile's growth
