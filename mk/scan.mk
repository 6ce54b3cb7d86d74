# ============================================================================
# scan.mk -- scan shift simulation of both levels
# ============================================================================

TILE ?= channel_tile
TOP  ?= trigger_top

# Netlists under test; the top links the tile's netlist into its macros
SCAN_TILE_NETLIST ?= build/$(TILE)/6_final.v
SCAN_TOP_NETLIST  ?= build/$(TOP)/6_final.v

.PHONY: scan-shift scan-shift-tile scan-shift-top

scan-shift: scan-shift-tile scan-shift-top

scan-shift-tile:
	python3 tests/scan_shift/run.py tile --netlist $(SCAN_TILE_NETLIST)

scan-shift-top:
	python3 tests/scan_shift/run.py top --netlist $(SCAN_TOP_NETLIST) --tile-netlist $(SCAN_TILE_NETLIST)
