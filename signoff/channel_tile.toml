# ============================================================================
# channel_tile.toml -- sign-off configuration of the channel tile
# ============================================================================

include = "signoff/channel_tile.limits.toml"
design  = "designs/channel_tile.json"

[files]
synth = "build/channel_tile/1_synth.v"
odb   = "build/channel_tile/6_final.odb"
gds   = "build/channel_tile/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/channel_tile/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/channel_tile/shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets of the tile, from the top's floorplan
# ----------------------------------------------------------------------------

[[timing.port]]
name      = ["sample_data*", "rst_n"]
modes     = ["func"]
input_ns  = [0.0, 0.5]

[[timing.port]]
name      = ["cfg_req", "cfg_we", "cfg_addr*", "cfg_wdata*"]
modes     = ["func"]
input_ns  = [0.0, 0.3]

[[timing.port]]
name      = ["event_*"]
modes     = ["func"]
output_ns = [0.0, 0.6]

[[timing.port]]
name      = ["cfg_ack", "cfg_rdata*"]
modes     = ["func"]
output_ns = [0.0, 0.3]

[[timing.port]]
name       = ["scan_*"]
modes      = ["func", "shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

# The spine's buffers and registers drive the pins, and a spine register's
# input and about 20 um of wire load them
[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

# The widest tile register field ends at bit 23 (DECAY, FRACTION), so the
# port's top byte of write data is read by no register
[[allow]]
what   = "unread_input"
names  = ["cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no tile register has a field above bit 23; the port keeps the bus's 32 bits"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Power, and the IR drop from it, is taken over the workload run's steady
# traffic alone: locked on the PRBS line, thresholds chattering and both
# histograms counting ten samples every cycle. The run's reset, set-up
# writes, lock, clear and frozen read-back switch less.
[power]
from_ns = "steady_from_ns"
to_ns   = "steady_to_ns"
