# channel_tile: limits of the specification for the channel tile

kind = "block"
kit = "asap7"
cells = 50000                      # ceiling: twice the tile's planned 25,000 cells

[timing]

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0                    # sample clock, 10 GS/s over ten lanes
uncertainty_ns = [0.008, 0.030]    # hold, setup

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0                   # scan shift
uncertainty_ns = [0.008, 0.030]

[limits]
ir_drop_pct = 0.6                  # tile share of 3% at 1.25x the peak workload power (2.4% at 1x)

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[goal]]
figure = "bench_channel_samples_per_cycle"
min = 10.0

[[goal]]
figure = "die_area_um2"
max = 10600.0                      # outline at 54% of the frozen netlist (10,310.5 um2), with room for the level tracker's corrections
