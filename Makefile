# ============================================================================
# Makefile -- synthesis, floorplan, placement and views of both levels
# ============================================================================

TILE    := channel_tile
TOP     := trigger_top
THREADS ?= 8
CORNERS := SS TT FF

YOSYS    := yosys -c
OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
ODB_PY   := openroad -python -no_splash

RTL     := $(sort $(wildcard rtl/*.sv))
LIBRARY := flow/lib/kit.tcl flow/lib/common.tcl flow/lib/scan.tcl
VIEWS   := build/$(TILE)/views

.SECONDARY:
.DELETE_ON_ERROR:
.PHONY: synth-tile place-tile views-tile synth-top place-top ci-flow check-floorplan pictures clean FORCE
FORCE:

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

synth-tile: build/$(TILE)/1_synth.v
place-tile: build/$(TILE)/3_place.odb
views-tile: $(foreach corner,$(CORNERS),$(VIEWS)/$(TILE)_$(corner).lib) $(VIEWS)/$(TILE).lef
synth-top:  build/$(TOP)/1_synth.v
place-top:  build/$(TOP)/3_place.odb

# The tile through global placement, with every hard check of the flow
ci-flow: build/$(TILE)/3_1_global.odb

check-floorplan: build/$(TILE)/3_place.odb build/$(TOP)/3_place.odb
	$(ODB_PY) scripts/check_floorplan.py

# Placed layouts with their units highlighted
pictures: runs/$(TILE)_place.png runs/$(TOP)_place.png

runs/%_place.png: build/%/3_place.odb flow/picture.tcl
	DESIGN=$* BUILD_DIR=build/$* PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -gui -exit flow/picture.tcl > build/$*/logs/picture.log 2>&1

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------

# A stage reruns when the content of its inputs changes. Each stamp holds the
# hash of its inputs and is rewritten only when that hash changes.
# Every RTL file counts for both levels, so that a stamp does not change when
# synthesis first lists the files that it read. A change that does not alter
# a level's netlist stops at its floorplan stamp.
synth_inputs     = flow/synth.tcl flow/abc.script flow/flop_map.v flow/lib/kit.tcl flow/$*/setup.tcl $(RTL)
# The flow times mode func, so shift.sdc is not among the inputs
floorplan_inputs = flow/floorplan.tcl $(LIBRARY) flow/$*/setup.tcl flow/$*/floorplan.tcl \
                   flow/$*/pdn.tcl $(func_sdc)
global_inputs    = flow/global_place.tcl $(LIBRARY) flow/$*/setup.tcl $(func_sdc)
place_inputs     = flow/place.tcl $(LIBRARY) flow/$*/setup.tcl $(func_sdc)
views_inputs     = flow/views.tcl $(LIBRARY) flow/$(TILE)/setup.tcl \
                   constraints/$(TILE)/func.sdc constraints/$(TILE)/common.sdc
func_sdc         = constraints/$*/func.sdc constraints/$*/common.sdc

stamp = @mkdir -p $(@D)/logs && scripts/stamp.sh $@ $(filter-out FORCE,$^)

# Runs a stage with its log; on failure the log's tail is shown
define run
	@echo "$(1) $(2)"
	@mkdir -p build/$(2)/logs
	@$(3) > build/$(2)/logs/$(1).log 2>&1 || { tail -40 build/$(2)/logs/$(1).log; exit 1; }
endef

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

build/%/synth.stamp: FORCE
	$(stamp) $(synth_inputs)

build/%/1_synth.v: build/%/synth.stamp
	$(call run,synth,$*,DESIGN=$* BUILD_DIR=build/$* $(YOSYS) flow/synth.tcl)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

build/%/floorplan.stamp: build/%/1_synth.v FORCE
	$(stamp) $(floorplan_inputs)

build/$(TOP)/floorplan.stamp: $(VIEWS)/$(TILE).lef $(VIEWS)/$(TILE)_SS.lib

build/%/2_floorplan.odb: build/%/floorplan.stamp
	$(call run,floorplan,$*,DESIGN=$* BUILD_DIR=build/$* $(OPENROAD) flow/floorplan.tcl)

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

build/%/global.stamp: build/%/2_floorplan.odb FORCE
	$(stamp) $(global_inputs)

build/$(TOP)/global.stamp: $(VIEWS)/$(TILE).lef $(VIEWS)/$(TILE)_SS.lib

build/%/3_1_global.odb: build/%/global.stamp
	$(call run,global_place,$*,DESIGN=$* BUILD_DIR=build/$* $(OPENROAD) flow/global_place.tcl)

# ----------------------------------------------------------------------------
# Scan chains, repair and legal placement
# ----------------------------------------------------------------------------

build/%/place.stamp: build/%/3_1_global.odb FORCE
	$(stamp) $(place_inputs)

build/$(TOP)/place.stamp: $(VIEWS)/$(TILE).lef $(VIEWS)/$(TILE)_SS.lib

build/%/3_place.odb: build/%/place.stamp
	$(call run,place,$*,DESIGN=$* BUILD_DIR=build/$* $(OPENROAD) flow/place.tcl)

# ----------------------------------------------------------------------------
# Tile views, one corner a session
# ----------------------------------------------------------------------------

build/$(TILE)/views.stamp: build/$(TILE)/3_place.odb FORCE
	$(stamp) $(views_inputs)

$(VIEWS)/$(TILE)_SS.lib $(VIEWS)/$(TILE).lef &: build/$(TILE)/views.stamp
	$(call run,views_SS,$(TILE),DESIGN=$(TILE) BUILD_DIR=build/$(TILE) CORNER=SS $(OPENROAD) flow/views.tcl)

$(VIEWS)/$(TILE)_%.lib: build/$(TILE)/views.stamp
	$(call run,views_$*,$(TILE),DESIGN=$(TILE) BUILD_DIR=build/$(TILE) CORNER=$* $(OPENROAD) flow/views.tcl)

clean:
	rm -rf build/$(TILE) build/$(TOP)

include mk/verify.mk
