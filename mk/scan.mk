# ============================================================================
# scan.mk -- scan shift simulation, planted faults and chain listings
# ============================================================================

TILE ?= channel_tile
TOP  ?= trigger_top

# Netlists under test; the top links the tile's netlist into its macros
SCAN_TILE_NETLIST ?= build/$(TILE)/6_final.v
SCAN_TOP_NETLIST  ?= build/$(TOP)/6_final.v

SCAN_CASES      := tests/cases/scan_cut
SCAN_CASE_BUILD := build/scan_shift/cases
SCAN_CHAINS_DIR := build/handoff
SCAN_LISTING    := scripts/scan_chains.py scripts/scan_netlist.py scripts/asap7_models.py

.PHONY: scan-shift scan-shift-tile scan-shift-top scan-cases scan-case-top scan-chains

# ----------------------------------------------------------------------------
# Shift simulation of both final netlists and the tile's planted fault
# ----------------------------------------------------------------------------

scan-shift: scan-shift-tile scan-shift-top scan-cases

scan-shift-tile:
	python3 tests/scan_shift/run.py tile --netlist $(SCAN_TILE_NETLIST)

scan-shift-top:
	python3 tests/scan_shift/run.py top --netlist $(SCAN_TOP_NETLIST) --tile-netlist $(SCAN_TILE_NETLIST)

# The second case differs from the first only in its expected position, so
# it must fail on the first one's log with status 1 (a mismatch)
scan-cases:
	python3 tests/scan_shift/case.py $(SCAN_CASES)/tile.txt --netlist $(SCAN_TILE_NETLIST) --build $(SCAN_CASE_BUILD)
	@python3 tests/scan_shift/case.py $(SCAN_CASES)/tile_wrong_position.txt --log $(SCAN_CASE_BUILD)/tile.log \
	    > $(SCAN_CASE_BUILD)/tile_wrong_position.log; status=$$?; \
	    if [ $$status -ne 1 ]; then echo "FAIL tile_wrong_position ended with status $$status, not 1"; exit 1; fi; \
	    echo "PASS tile_wrong_position fails on the tile case's log, see $(SCAN_CASE_BUILD)/tile_wrong_position.log"

# The top's case builds the whole top in Verilator again (about an hour), so
# it is kept out of scan-shift
scan-case-top:
	python3 tests/scan_shift/case.py $(SCAN_CASES)/top.txt --netlist $(SCAN_TOP_NETLIST) \
	    --tile-netlist $(SCAN_TILE_NETLIST) --build $(SCAN_CASE_BUILD) --jobs $(THREADS)

# ----------------------------------------------------------------------------
# Scan cell listing of both final netlists, a hand-off view
# ----------------------------------------------------------------------------

scan-chains: $(SCAN_CHAINS_DIR)/$(TILE)_scan_chains.csv $(SCAN_CHAINS_DIR)/$(TOP)_scan_chains.csv

$(SCAN_CHAINS_DIR)/$(TILE)_scan_chains.csv: build/$(TILE)/6_final.v $(SCAN_LISTING)
	python3 scripts/scan_chains.py tile --netlist build/$(TILE)/6_final.v --out $@

$(SCAN_CHAINS_DIR)/$(TOP)_scan_chains.csv: build/$(TOP)/6_final.v build/$(TILE)/6_final.v $(SCAN_LISTING)
	python3 scripts/scan_chains.py top --netlist build/$(TOP)/6_final.v \
	    --tile-netlist build/$(TILE)/6_final.v --out $@
