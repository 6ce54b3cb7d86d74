# ============================================================================
# trigger_top.toml -- sign-off configuration of the top level
# ============================================================================

include  = "signoff/trigger_top.limits.toml"
design   = "designs/trigger_top.json"
patience = 4

[files]
synth = "build/trigger_top/1_synth.v"
odb   = "build/trigger_top/6_final.odb"
gds   = "build/trigger_top/6_final.gds"

# ----------------------------------------------------------------------------
# Hardened tile
# ----------------------------------------------------------------------------

[[macro]]
name = "channel_tile"
lef  = "build/channel_tile/views/channel_tile.lef"
gds  = "build/channel_tile/6_final.gds"
lib  = { slow = "build/channel_tile/views/channel_tile_SS.lib", typical = "build/channel_tile/views/channel_tile_TT.lib", fast = "build/channel_tile/views/channel_tile_FF.lib" }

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
# Mutants
# ----------------------------------------------------------------------------

# The tile is a hardened block with its own bench, whose mutants are drawn and
# caught at its own level. The top's mutants are drawn from the top's logic.
[[mutants.keep]]
module = "channel_tile"
reason = "hardened block; its mutants are judged by the tile's own bench"
