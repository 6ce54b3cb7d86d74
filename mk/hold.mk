# ============================================================================
# hold.mk -- the hold repair of a build by class, and the flow's hold
#            estimates against sign-off's extraction
# ============================================================================
#
#   make hold-classes LEVEL=channel_tile   cells added at each stage, hold
#                                           endpoints before the clock tree
#                                           stage's repair, hold buffers by
#                                           what they delay
#   make power-groups                       both levels' sign-off power by
#                                           group (after make signoff)
#   make hold-correlation LEVEL=...         each endpoint's FF hold under
#                                           the placement and global-route
#                                           estimates and sign-off's SPEF
#
# Reports go to build/checks/hold/LEVEL/; report.txt holds the tables.

LEVEL       ?= $(TILE)
HOLD_DIR     = build/checks/hold/$(LEVEL)
HOLD_STAGES := 2_floorplan 3_place 4_1_tree 4_cts 5_1_global_route 6_final
# The flow's clock tree stage margin, unless given (a build of another
# commit may have had another)
HOLD_MARGIN ?=
HOLD_RUN     = openroad -no_init -no_splash -threads 2 -exit

.PHONY: hold-classes power-groups hold-correlation

hold-classes: $(foreach stage,$(HOLD_STAGES),build/$(LEVEL)/$(stage).odb)
	@mkdir -p $(HOLD_DIR)
	@pids=""; \
	for stage in $(HOLD_STAGES); do \
	    DB=build/$(LEVEL)/$$stage.odb OUT=$(HOLD_DIR)/cells_$$stage.tsv \
	        $(HOLD_RUN) scripts/cell_classes.tcl > $(HOLD_DIR)/cells_$$stage.log 2>&1 & \
	    pids="$$pids $$!"; \
	done; \
	for stage in 4_cts 5_1_global_route 6_final; do \
	    DB=build/$(LEVEL)/$$stage.odb OUT=$(HOLD_DIR)/buffers_$$stage.tsv \
	        $(HOLD_RUN) scripts/hold_buffers.tcl > $(HOLD_DIR)/buffers_$$stage.log 2>&1 & \
	    pids="$$pids $$!"; \
	done; \
	DESIGN=$(LEVEL) DB=build/$(LEVEL)/4_1_tree.odb PARASITICS=placement MARGIN_PS=$(HOLD_MARGIN) \
	    OUT=$(HOLD_DIR)/endpoints_4_1_tree.tsv \
	    $(HOLD_RUN) scripts/hold_classes.tcl > $(HOLD_DIR)/endpoints_4_1_tree.log 2>&1 & \
	pids="$$pids $$!"; \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	if [ $$failed -ne 0 ]; then tail -n 5 $(HOLD_DIR)/*.log; echo "FAIL hold-classes: a query stopped"; exit 1; fi
	python3 scripts/hold_report.py \
	    --cells $(foreach stage,$(HOLD_STAGES),$(stage)=$(HOLD_DIR)/cells_$(stage).tsv) \
	    --endpoints $(HOLD_DIR)/endpoints_4_1_tree.tsv \
	    --buffers $(foreach stage,4_cts 5_1_global_route 6_final,$(stage)=$(HOLD_DIR)/buffers_$(stage).tsv) \
	    > $(HOLD_DIR)/report.txt
	@cat $(HOLD_DIR)/report.txt

power-groups: build/signoff/$(TILE)/power/instances.tsv build/signoff/$(TOP)/power/instances.tsv
	@mkdir -p build/checks/hold
	python3 scripts/hold_report.py \
	    --power $(TILE)=build/signoff/$(TILE)/power/instances.tsv $(TOP)=build/signoff/$(TOP)/power/instances.tsv \
	    > build/checks/hold/power_groups.txt
	@cat build/checks/hold/power_groups.txt

# The routed netlist must be the global route's: a build whose ECO stage
# changed cells has no estimate of its own netlist to compare
hold-correlation: build/$(LEVEL)/5_1_global_route.odb build/$(LEVEL)/6_final.odb \
                  build/signoff/$(LEVEL)/parasitics/SS.spef build/signoff/$(LEVEL)/parasitics/FF.spef
	@mkdir -p $(HOLD_DIR)
	@for stage in 5_1_global_route 6_final; do \
	    DB=build/$(LEVEL)/$$stage.odb OUT=$(HOLD_DIR)/cells_$$stage.tsv \
	        $(HOLD_RUN) scripts/cell_classes.tcl > $(HOLD_DIR)/cells_$$stage.log 2>&1 || exit 1; \
	done
	python3 scripts/hold_report.py --same-netlist $(HOLD_DIR)/cells_5_1_global_route.tsv $(HOLD_DIR)/cells_6_final.tsv
	DESIGN=$(LEVEL) DB=build/$(LEVEL)/5_1_global_route.odb \
	    SPEF_SS=build/signoff/$(LEVEL)/parasitics/SS.spef SPEF_FF=build/signoff/$(LEVEL)/parasitics/FF.spef \
	    OUT=$(HOLD_DIR)/correlation.tsv \
	    $(HOLD_RUN) scripts/hold_correlation.tcl > $(HOLD_DIR)/correlation.log 2>&1 || \
	    { tail -n 5 $(HOLD_DIR)/correlation.log; exit 1; }
	python3 scripts/hold_report.py --correlation this=$(HOLD_DIR)/correlation.tsv \
	    > $(HOLD_DIR)/correlation.txt
	@cat $(HOLD_DIR)/correlation.txt
