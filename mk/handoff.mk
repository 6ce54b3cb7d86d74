# ============================================================================
# handoff.mk -- hand-off views of both levels and their checks
# ============================================================================

HANDOFF   := build/handoff
TOP_VIEWS := build/$(TOP)/views
MODES     := func shift
CASES     := build/checks/cases

# Scan cell listings of both levels, which mk/scan.mk writes into the hand-off
HANDOFF_SCAN ?= scan-chains

.PHONY: handoff views-top handoff-constraints check-timing-models check-lef-pins handoff-cases

tile_views = $(foreach corner,$(CORNERS),$(FINAL_VIEWS)/$(TILE)_$(corner).lib $(FINAL_VIEWS)/$(TILE)_$(corner)_early.lib) \
             $(FINAL_VIEWS)/$(TILE).lef

views-top: $(foreach corner,$(CORNERS),$(TOP_VIEWS)/$(TOP)_$(corner).lib $(TOP_VIEWS)/$(TOP)_$(corner)_early.lib) \
           $(TOP_VIEWS)/$(TOP).lef

handoff-constraints: $(foreach mode,$(MODES),$(FINAL_VIEWS)/$(TILE)_$(mode).sdc $(TOP_VIEWS)/$(TOP)_$(mode).sdc)

# ----------------------------------------------------------------------------
# Top views, one corner a session, with the routed tile's views as macros
# ----------------------------------------------------------------------------

top_views_inputs = flow/views.tcl scripts/early_model.py $(LIBRARY) flow/$(TOP)/setup.tcl scripts/bumps.py \
                   constraints/$(TOP)/func.sdc constraints/$(TOP)/common.sdc

build/$(TOP)/views.stamp: build/$(TOP)/6_final.odb build/$(TOP)/6_final.spef \
                          $(filter %.lib,$(tile_views)) FORCE
	$(stamp) $(top_views_inputs)

top_views_run = DESIGN=$(TOP) BUILD_DIR=build/$(TOP) CORNER=$(1) VIEWS_DIR=$(TOP_VIEWS) VIEWS_SOURCE=final \
	TILE_VIEWS=$(FINAL_VIEWS) $(OPENROAD) flow/views.tcl

define top_views_rules
$(TOP_VIEWS)/$(TOP)_$(1).lib $(TOP_VIEWS)/$(TOP)_$(1)_early.lib $(if $(filter SS,$(1)),$(TOP_VIEWS)/$(TOP).lef) &: build/$(TOP)/views.stamp
	$$(call run,views_$(1),$(TOP),$$(call top_views_run,$(1)))
	$$(call run,views_$(1)_early,$(TOP),$$(call early_run,$(TOP_VIEWS),$(TOP),$(1)))
endef

$(foreach corner,$(CORNERS),$(eval $(call top_views_rules,$(corner))))

# ----------------------------------------------------------------------------
# Constraints of each mode with every budget resolved
# ----------------------------------------------------------------------------

constraints_inputs = flow/views.tcl $(LIBRARY) flow/$(1)/setup.tcl $(wildcard constraints/$(1)/*.sdc)

build/$(TILE)/constraints.stamp: build/$(TILE)/6_final.odb FORCE
	$(stamp) $(call constraints_inputs,$(TILE))

build/$(TOP)/constraints.stamp: build/$(TOP)/6_final.odb \
                                $(foreach corner,SS FF,$(FINAL_VIEWS)/$(TILE)_$(corner).lib $(FINAL_VIEWS)/$(TILE)_$(corner)_early.lib) FORCE
	$(stamp) $(call constraints_inputs,$(TOP))

constraints_run = DESIGN=$(1) BUILD_DIR=build/$(1) MODE=$(2) VIEWS_DIR=build/$(1)/views \
	TILE_VIEWS=$(FINAL_VIEWS) $(OPENROAD) flow/views.tcl

$(FINAL_VIEWS)/$(TILE)_%.sdc: build/$(TILE)/constraints.stamp
	$(call run,constraints_$*,$(TILE),$(call constraints_run,$(TILE),$*))

$(TOP_VIEWS)/$(TOP)_%.sdc: build/$(TOP)/constraints.stamp
	$(call run,constraints_$*,$(TOP),$(call constraints_run,$(TOP),$*))

# ----------------------------------------------------------------------------
# Checks of the views
# ----------------------------------------------------------------------------

# Each timing model against the netlist and parasitics it came from, and each
# abstract's pins against the routed database, the GDS and the pin plan
check-timing-models: $(tile_views) views-top handoff-constraints
	python3 scripts/check_timing_model.py $(TILE) --jobs $(THREADS)
	python3 scripts/check_timing_model.py $(TOP) --jobs $(THREADS)

check-lef-pins: $(tile_views) views-top final-tile final-top
	$(ODB_PY) scripts/check_lef_pins.py $(TILE)
	$(ODB_PY) scripts/check_lef_pins.py $(TOP)

# A fast model with the slow clock to output, a late-only model (its early
# model is the late one), and an abstract with two pins swapped. The checks
# must fail each of them.
handoff-cases: $(tile_views) handoff-constraints
	@mkdir -p $(CASES)
	python3 tests/cases/views_mixed_corner/make_case.py --out $(CASES)/mixed_corner
	@if python3 scripts/check_timing_model.py $(TILE) --views $(CASES)/mixed_corner --corners FF \
	    --work $(CASES)/mixed_corner/sessions > $(CASES)/mixed_corner.log 2>&1; then \
	    echo "FAIL check_timing_model.py passed the mixed corner case"; exit 1; \
	fi
	@grep -m 3 '^FAIL' $(CASES)/mixed_corner.log || \
	    { echo "FAIL check_timing_model.py gave no FAIL line on the mixed corner case"; exit 1; }
	python3 tests/cases/views_late_only/make_case.py --out $(CASES)/late_only
	@if python3 scripts/check_timing_model.py $(TILE) --views $(CASES)/late_only --corners FF \
	    --work $(CASES)/late_only/sessions > $(CASES)/late_only.log 2>&1; then \
	    echo "FAIL check_timing_model.py passed the late-only case"; exit 1; \
	fi
	@grep -m 3 '^FAIL.* early ' $(CASES)/late_only.log || \
	    { echo "FAIL check_timing_model.py gave no FAIL line on an early arrival in the late-only case"; exit 1; }
	python3 tests/cases/views_swapped_pins/make_case.py --out $(CASES)/swapped_pins
	@if $(ODB_PY) scripts/check_lef_pins.py $(TILE) --lef $(CASES)/swapped_pins/$(TILE).lef \
	    > $(CASES)/swapped_pins.log 2>&1; then \
	    echo "FAIL check_lef_pins.py passed the swapped pins case"; exit 1; \
	fi
	@grep -m 3 '^FAIL' $(CASES)/swapped_pins.log || \
	    { echo "FAIL check_lef_pins.py gave no FAIL line on the swapped pins case"; exit 1; }
	@echo "PASS the view checks fail their three bad cases"

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------

# GDS, abstract, late and early timing model at each corner, netlist, parasitics and each
# mode's constraints of the tile and of the top, the top's GDS with the tiles
# merged. The views are copied once their checks pass.
define handoff_level
	cp build/$(1)/6_final.gds  $(HANDOFF)/$(1).gds
	cp build/$(1)/6_final.v    $(HANDOFF)/$(1).v
	cp build/$(1)/6_final.spef $(HANDOFF)/$(1).spef
	cp $(2)/$(1).lef $(foreach corner,$(CORNERS),$(2)/$(1)_$(corner).lib $(2)/$(1)_$(corner)_early.lib) \
	   $(foreach mode,$(MODES),$(2)/$(1)_$(mode).sdc) $(HANDOFF)/
endef

handoff: check-timing-models check-lef-pins $(HANDOFF_SCAN)
	@mkdir -p $(HANDOFF)
	$(call handoff_level,$(TILE),$(FINAL_VIEWS))
	$(call handoff_level,$(TOP),$(TOP_VIEWS))
