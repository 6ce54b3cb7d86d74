# ============================================================================
# trigger_top.toml -- sign-off configuration of the top level
# ============================================================================

include  = ["signoff/trigger_top.limits.toml", "signoff/trigger_top.power.toml"]
design   = "designs/trigger_top.json"
patience = 4

[files]
synth = "build/trigger_top/1_synth.v"
odb   = "build/trigger_top/6_final.odb"
gds   = "build/trigger_top/6_final.gds"

# ----------------------------------------------------------------------------
# Hardened tile
# ----------------------------------------------------------------------------

# The routed tile's views; early runs in CI take the placed tile's with
# -D tile_views=build/channel_tile/views_placed. Only the late models are
# named: signoff reads each file with a plain read_liberty, so the early
# models (read_liberty -min) serve the top's flow and not this run (see the
# pending list)
[vars]
tile_views = "build/channel_tile/views"

[[macro]]
name = "channel_tile"
lef  = "$tile_views/channel_tile.lef"
gds  = "build/channel_tile/6_final.gds"
lib  = { slow = "$tile_views/channel_tile_SS.lib", typical = "$tile_views/channel_tile_TT.lib", fast = "$tile_views/channel_tile_FF.lib" }

# The top's IR drop carries each tile at the power of the tile's own sign-off
# run of the same build, signoff's default for a hardened block. The top's
# run starts once the tile's has ended (make signoff-top).

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Power, and the IR drop from it, is taken over the workload run's steady
# traffic alone: every tile locked on its PRBS line and the block armed, up
# to the clear of tile 0. The run's reset, set-up writes, lock, clear and
# read-back switch less. The bump feed points are in the included file.
[power]
from_ns = "steady_from_ns"
to_ns   = "steady_to_ns"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/trigger_top/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/trigger_top/shift.sdc"]

# ----------------------------------------------------------------------------
# Scan and test
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement; the RTL ties the top's own chains low"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

# Each reset input passes a two-flop synchronizer in its own domain, which
# test_mode bypasses in shift. signoff searches crossings in func alone, since
# shift only shifts the chains, and an entry for shift matches nothing there.
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset_synchronizer.u_synchronizer.first_stage"]
modes  = ["func"]
reason = "asynchronous reset input of the clk domain, synchronized there"

[[crossing]]
scheme = "reset"
from   = ["reg_rst_n"]
to     = ["u_register_reset_synchronizer.u_synchronizer.first_stage"]
modes  = ["func"]
reason = "asynchronous reset input of the reg_clk domain, synchronized there"

# The register bridge's request and acknowledge flags each cross through a
# two-flop synchronizer; address, direction and data are held while they do
[[crossing]]
scheme = "synchroniser"
from   = ["u_register_bridge.request_flag", "u_register_bridge.acknowledge_flag"]
reason = "four-phase handshake flags of the register bridge"

[[crossing]]
scheme = "qualified"
from   = ["u_register_bridge.held_write_enable", "u_register_bridge.held_write_data", "u_register_bridge.held_address"]
reason = "held in reg_clk from the request until the acknowledge; the clk side loads them after the synchronized request flag"

[[crossing]]
scheme = "qualified"
from   = ["u_register_bridge.held_read_data"]
reason = "held in clk while the acknowledge flag is high; the reg_clk side loads it after the synchronized acknowledge. After a clk reset the 64-cycle settle keeps a re-served access from reloading it during that capture, which holds while clk runs at most thirty times as fast as reg_clk"

# ----------------------------------------------------------------------------
# Mutants
# ----------------------------------------------------------------------------

# The tile is a hardened block with its own bench, whose mutants are drawn and
# caught at its own level. The top's mutants are drawn from the top's logic.
[[mutants.keep]]
module = "channel_tile"
reason = "hardened block; its mutants are judged by the tile's own bench"
