# ============================================================================
# Makefile -- both levels from RTL to GDS and hand-off views
# ============================================================================

TILE    := channel_tile
TOP     := trigger_top
THREADS ?= 8
CORNERS := SS TT FF

PYTHON_EXE ?= python3

YOSYS    := yosys -c
OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
ODB_PY   := openroad -python -no_splash

RTL     := $(sort $(wildcard rtl/*.sv))
LIBRARY := flow/lib/kit.tcl flow/lib/common.tcl flow/lib/scan.tcl
FINAL_VIEWS  := build/$(TILE)/views
PLACED_VIEWS := build/$(TILE)/views_placed
TILE_VIEWS   ?= $(FINAL_VIEWS)
VIEWS        := $(TILE_VIEWS)
export TILE_VIEWS

# The tile's late and early timing models at the given corners
tile_libs = $(foreach corner,$(1),$(VIEWS)/$(TILE)_$(corner).lib $(VIEWS)/$(TILE)_$(corner)_early.lib)

.SECONDARY:
.DELETE_ON_ERROR:
.PHONY: synth-repeat synth-tile place-tile views-tile synth-top place-top route-tile route-top final-tile final-top ci-flow check-floorplan pictures clean FORCE
FORCE:

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

synth-tile: build/$(TILE)/1_synth.v
place-tile: build/$(TILE)/3_place.odb
views-tile: $(call tile_libs,$(CORNERS)) $(VIEWS)/$(TILE).lef
synth-top:  build/$(TOP)/1_synth.v
place-top:  build/$(TOP)/3_place.odb
route-tile: build/$(TILE)/5_2_route.odb
route-top:  build/$(TOP)/5_2_route.odb
final-tile: build/$(TILE)/6_final.gds
final-top:  build/$(TOP)/6_final.gds

# The tile through global placement, with every hard check of the flow
ci-flow: build/$(TILE)/3_1_global.odb

check-floorplan: build/$(TILE)/3_place.odb build/$(TOP)/3_place.odb port-buffers-case
	$(ODB_PY) scripts/check_floorplan.py
	$(ODB_PY) scripts/check_port_buffers.py $(TILE) build/$(TILE)/3_place.odb
	$(ODB_PY) scripts/check_port_buffers.py $(TOP) build/$(TOP)/3_place.odb

# The globally placed tile, whose scan enable still drives every scan flop
# from its pin: the port buffer check must fail it
.PHONY: port-buffers-case
port-buffers-case: build/$(TILE)/3_1_global.odb
	@mkdir -p build/checks/cases
	@if $(ODB_PY) scripts/check_port_buffers.py $(TILE) build/$(TILE)/3_1_global.odb \
	    > build/checks/cases/port_buffers.log 2>&1; then \
	    echo "FAIL check_port_buffers.py passed the globally placed tile"; exit 1; \
	fi
	@grep -m 1 '^FAIL.*scan_en' build/checks/cases/port_buffers.log | cut -c1-160 || \
	    { echo "FAIL check_port_buffers.py gave no FAIL line on the scan enable"; exit 1; }
	@echo "PASS check_port_buffers.py fails the globally placed tile"

# Synthesis gives one netlist for the same files: each level is synthesised
# a second time into a folder of its own and compared byte for byte
synth-repeat: build/$(TILE)/repeat/1_synth.v build/$(TOP)/repeat/1_synth.v
	@for level in $(TILE) $(TOP); do \
	    if cmp -s build/$$level/1_synth.v build/$$level/repeat/1_synth.v; then \
	        echo "synth-repeat: $$level: the second synthesis is identical"; \
	    else \
	        echo "synth-repeat: $$level: the second synthesis differs"; exit 1; \
	    fi; \
	done

build/%/repeat/1_synth.v: build/%/1_synth.v FORCE
	$(call run,synth_repeat,$*,DESIGN=$* BUILD_DIR=build/$*/repeat $(YOSYS) flow/synth.tcl)

# Placed and routed layouts with their units highlighted
pictures: runs/$(TILE)_place.png runs/$(TOP)_place.png runs/$(TILE)_route.png runs/$(TOP)_route.png

picture_run = DESIGN=$(1) BUILD_DIR=build/$(1) PICTURE=$(2) PICTURE_DB=$(3) QT_QPA_PLATFORM=offscreen \
	openroad -no_init -no_splash -gui -exit flow/picture.tcl > build/$(1)/logs/picture.log 2>&1

runs/%_place.png: build/%/3_place.odb flow/picture.tcl
	$(call picture_run,$*,$@,3_place.odb)

runs/%_route.png: build/%/6_final.odb flow/picture.tcl
	$(call picture_run,$*,$@,6_final.odb)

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
global_inputs    = flow/global_place.tcl $(LIBRARY) flow/$*/setup.tcl $(func_sdc) \
                   $(wildcard flow/$*/port_buffers.tcl)
place_inputs     = flow/place.tcl $(LIBRARY) flow/$*/setup.tcl $(func_sdc)
views_inputs     = flow/views.tcl scripts/early_model.py $(LIBRARY) flow/$(TILE)/setup.tcl \
                   constraints/$(TILE)/func.sdc constraints/$(TILE)/common.sdc
cts_inputs       = flow/cts.tcl $(LIBRARY) flow/$*/setup.tcl flow/$*/clock.tcl $(func_sdc)
cts_repair_inputs = flow/cts_repair.tcl $(LIBRARY) flow/$*/setup.tcl $(func_sdc)
route_inputs     = flow/global_route.tcl $(LIBRARY) flow/$*/setup.tcl $(func_sdc)
detail_inputs    = flow/detail_route.tcl $(LIBRARY) flow/$*/setup.tcl
eco_inputs       = flow/eco.tcl $(LIBRARY) flow/$*/setup.tcl flow/$*/eco.tcl $(func_sdc)
finish_inputs    = flow/finish.tcl $(LIBRARY) flow/$*/setup.tcl $(func_sdc)
gds_inputs       = flow/gds.py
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

build/$(TOP)/floorplan.stamp: $(VIEWS)/$(TILE).lef $(call tile_libs,SS) scripts/bumps.py

build/%/2_floorplan.odb: build/%/floorplan.stamp
	$(call run,floorplan,$*,DESIGN=$* BUILD_DIR=build/$* $(OPENROAD) flow/floorplan.tcl)

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

build/%/global.stamp: build/%/2_floorplan.odb FORCE
	$(stamp) $(global_inputs)

build/$(TOP)/global.stamp: $(VIEWS)/$(TILE).lef $(call tile_libs,SS)

build/%/3_1_global.odb: build/%/global.stamp
	$(call run,global_place,$*,DESIGN=$* BUILD_DIR=build/$* $(OPENROAD) flow/global_place.tcl)

# ----------------------------------------------------------------------------
# Scan chains, repair and legal placement
# ----------------------------------------------------------------------------

build/%/place.stamp: build/%/3_1_global.odb FORCE
	$(stamp) $(place_inputs)

build/$(TOP)/place.stamp: $(VIEWS)/$(TILE).lef $(call tile_libs,SS)

build/%/3_place.odb: build/%/place.stamp
	$(call run,place,$*,DESIGN=$* BUILD_DIR=build/$* $(OPENROAD) flow/place.tcl)

# ----------------------------------------------------------------------------
# Clock trees and repair
# ----------------------------------------------------------------------------

build/%/cts.stamp: build/%/3_place.odb FORCE
	$(stamp) $(cts_inputs)

build/$(TOP)/cts.stamp: $(VIEWS)/$(TILE).lef $(call tile_libs,SS)

build/%/4_1_tree.odb: build/%/cts.stamp
	$(call run,cts,$*,DESIGN=$* BUILD_DIR=build/$* $(OPENROAD) flow/cts.tcl)

build/%/cts_repair.stamp: build/%/4_1_tree.odb FORCE
	$(stamp) $(cts_repair_inputs)

build/$(TOP)/cts_repair.stamp: $(VIEWS)/$(TILE).lef $(call tile_libs,SS FF)

build/%/4_cts.odb: build/%/cts_repair.stamp
	$(call run,cts_repair,$*,DESIGN=$* BUILD_DIR=build/$* $(OPENROAD) flow/cts_repair.tcl)

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

build/%/route.stamp: build/%/4_cts.odb FORCE
	$(stamp) $(route_inputs)

build/$(TOP)/route.stamp: $(VIEWS)/$(TILE).lef $(call tile_libs,SS FF)

build/%/5_1_global_route.odb: build/%/route.stamp
	$(call run,global_route,$*,DESIGN=$* BUILD_DIR=build/$* $(OPENROAD) flow/global_route.tcl)

build/%/detail.stamp: build/%/5_1_global_route.odb FORCE
	$(stamp) $(detail_inputs)

build/$(TOP)/detail.stamp: $(VIEWS)/$(TILE).lef

build/%/5_2_route.odb: build/%/detail.stamp
	$(call run,detail_route,$*,DESIGN=$* BUILD_DIR=build/$* $(OPENROAD) flow/detail_route.tcl)

# ----------------------------------------------------------------------------
# Timing ECO on the routed database
# ----------------------------------------------------------------------------

build/%/extract.stamp: build/%/5_2_route.odb FORCE
	$(stamp) flow/extract.tcl flow/lib/kit.tcl

build/%/5_2_route.spef: build/%/extract.stamp
	$(call run,extract,$*,DESIGN=$* BUILD_DIR=build/$* $(OPENROAD) flow/extract.tcl)

build/%/eco.stamp: build/%/5_2_route.odb build/%/5_2_route.spef FORCE
	$(stamp) $(eco_inputs)

build/$(TOP)/eco.stamp: $(VIEWS)/$(TILE).lef $(call tile_libs,SS FF)

# A run that stops on a pin without access point (FLW-0819) names the pin's
# cell in eco_access_cells.txt, and the stage runs again, at most three times
build/%/5_3_eco.odb: build/%/eco.stamp
	@echo "eco $*"
	@mkdir -p build/$*/logs
	@rm -f build/$*/eco_access_cells.txt
	@for attempt in 1 2 3; do \
	    DESIGN=$* BUILD_DIR=build/$* $(OPENROAD) flow/eco.tcl > build/$*/logs/eco.log 2>&1 && exit 0; \
	    grep -q "FLW-0819" build/$*/logs/eco.log || break; \
	    cp build/$*/logs/eco.log build/$*/logs/eco_attempt$$attempt.log; \
	    echo "eco $* again: `grep -o 'ERROR FLW-0819.*' build/$*/logs/eco.log`"; \
	done; \
	tail -40 build/$*/logs/eco.log; exit 1

# ----------------------------------------------------------------------------
# Fill, final database, netlist and parasitics
# ----------------------------------------------------------------------------

build/%/finish.stamp: build/%/5_3_eco.odb FORCE
	$(stamp) $(finish_inputs)

build/$(TOP)/finish.stamp: $(VIEWS)/$(TILE).lef $(call tile_libs,SS FF)

build/%/6_final.odb: build/%/finish.stamp
	$(call run,finish,$*,DESIGN=$* BUILD_DIR=build/$* $(OPENROAD) flow/finish.tcl)

# Written by the same stage after the database
build/%/6_final.def build/%/6_final.v build/%/6_final.spef build/%/6_final.sdc: build/%/6_final.odb ;

# ----------------------------------------------------------------------------
# GDS, kit cells merged by KLayout; the top merges the tile's GDS too
# ----------------------------------------------------------------------------

build/%/gds.stamp: build/%/6_final.def FORCE
	$(stamp) $(gds_inputs)

build/$(TOP)/gds.stamp: build/$(TILE)/6_final.gds $(VIEWS)/$(TILE).lef

build/%/6_final.gds: build/%/gds.stamp
	$(call run,gds,$*,DESIGN=$* BUILD_DIR=build/$* $(PYTHON_EXE) flow/gds.py)

# ----------------------------------------------------------------------------
# Tile views, one corner a session
# ----------------------------------------------------------------------------

# The routed tile's views are the hand-off. The placed tile's views let the
# top's flow and CI run without a routed tile: TILE_VIEWS=$(PLACED_VIEWS).

build/$(TILE)/views.stamp: build/$(TILE)/6_final.odb build/$(TILE)/6_final.spef FORCE
	$(stamp) $(views_inputs)

build/$(TILE)/views_placed.stamp: build/$(TILE)/3_place.odb FORCE
	$(stamp) $(views_inputs)

views_run = DESIGN=$(TILE) BUILD_DIR=build/$(TILE) CORNER=$(1) VIEWS_DIR=$(2) VIEWS_SOURCE=$(3) $(OPENROAD) flow/views.tcl

# The early model of a level at a corner, from its late model and the early
# arrivals that the same views session measured
early_run = $(PYTHON_EXE) scripts/early_model.py --model $(1)/$(2)_$(3).lib \
	--arrivals $(1)/$(2)_$(3)_early.txt --out $(1)/$(2)_$(3)_early.lib

# Late and early model of one corner, and at SS the abstract: views_rules
# CORNER, VIEWS_DIR, SOURCE, STAMP, LOG
define views_rules
$(2)/$(TILE)_$(1).lib $(2)/$(TILE)_$(1)_early.lib $(if $(filter SS,$(1)),$(2)/$(TILE).lef) &: build/$(TILE)/$(4).stamp
	$$(call run,$(5)_$(1),$(TILE),$$(call views_run,$(1),$(2),$(3)))
	$$(call run,$(5)_$(1)_early,$(TILE),$$(call early_run,$(2),$(TILE),$(1)))
endef

$(foreach corner,$(CORNERS),$(eval $(call views_rules,$(corner),$(FINAL_VIEWS),final,views,views)))
$(foreach corner,$(CORNERS),$(eval $(call views_rules,$(corner),$(PLACED_VIEWS),placed,views_placed,views_placed)))

# ----------------------------------------------------------------------------
# Sign-off of both levels and the project's own checks
# ----------------------------------------------------------------------------

.PHONY: signoff signoff-tile signoff-top check-final

# The project's checks read the final netlists and both levels' sign-off
# reports, so they start once both runs have ended
signoff: signoff-tile signoff-top
	$(MAKE) check-final own-checks

# The project's own checks of the final netlists and the whole runs
.PHONY: own-checks
own-checks: scan-shift four-state-final flat-timing clock-skew ir-maps

signoff-tile: final-tile views-tile
	signoff run signoff/$(TILE).toml -j $(THREADS) --record

# The top's check of levels reads the tile's whole run, and its IR drop the
# bump feed points, which must match the routed top's straps
signoff-top: signoff-tile final-top power-sources-check
	signoff run signoff/$(TOP).toml -j $(THREADS) --record

check-final: build/$(TILE)/6_final.odb build/$(TOP)/6_final.odb
	$(ODB_PY) scripts/check_floorplan.py --tile build/$(TILE)/6_final.odb --top build/$(TOP)/6_final.odb
	$(ODB_PY) scripts/check_port_buffers.py $(TILE) build/$(TILE)/6_final.odb
	$(ODB_PY) scripts/check_port_buffers.py $(TOP) build/$(TOP)/6_final.odb

clean:
	rm -rf build/$(TILE) build/$(TOP)

include mk/verify.mk
include mk/power.mk
include mk/signoff_own.mk
include mk/scan.mk
include mk/handoff.mk
include mk/hold.mk
