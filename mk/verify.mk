# ============================================================================
# verify.mk -- model, bench, four-state and early sign-off targets
# ============================================================================

SIGNOFF_CHECKS ?= lock,design,bench,mutants,coverage

.PHONY: test model bench bench-tile bench-top four-state four-state-tile four-state-top bins early early-tile early-top

# ----------------------------------------------------------------------------
# Test command
# ----------------------------------------------------------------------------

test: model bench four-state bins

model:
	python3 -m pytest -q -p no:cacheprovider model/tests

# ----------------------------------------------------------------------------
# Benches, through the sign-off command
# ----------------------------------------------------------------------------

bench: bench-tile bench-top

bench-tile:
	signoff run signoff/$(TILE).toml --only $(SIGNOFF_CHECKS) --out build/signoff_bench/$(TILE)

bench-top:
	signoff run signoff/$(TOP).toml --only $(SIGNOFF_CHECKS) --out build/signoff_bench/$(TOP)

# ----------------------------------------------------------------------------
# Project's own simulations
# ----------------------------------------------------------------------------

four-state: four-state-tile four-state-top

four-state-tile:
	python3 tests/four_state/run.py tile

four-state-top:
	python3 tests/four_state/run.py top

# The same on the final netlists, the top with the tile's netlist in its macros
.PHONY: four-state-final
four-state-final:
	python3 tests/four_state/run.py tile --netlist build/$(TILE)/6_final.v
	python3 tests/four_state/run.py top --netlist build/$(TOP)/6_final.v --tile-netlist build/$(TILE)/6_final.v

bins:
	sh tests/bins/run.sh

# ----------------------------------------------------------------------------
# Early sign-off on the placed tile and the top's synthesized netlist
# ----------------------------------------------------------------------------

early: early-tile early-top

early-tile: build/$(TILE)/3_1_global.odb
	signoff run signoff/$(TILE).toml --early build/$(TILE)/3_1_global.odb

# The top's configuration names the tile's views at all three corners
early-top: views-tile build/$(TOP)/1_synth.v
	signoff run signoff/$(TOP).toml -D tile_views=$(TILE_VIEWS) --early build/$(TOP)/1_synth.v
