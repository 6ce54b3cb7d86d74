# ============================================================================
# signoff_own.mk -- flat timing and port register clock arrival in sta
# ============================================================================

FLAT_THREADS ?= 4
FLAT_JOBS    ?= 2
FLAT_RUN     := python3 scripts/flat_timing.py

.PHONY: flat-timing clock-skew flat-timing-no-spef clock-skew-no-spef

# ----------------------------------------------------------------------------
# Final netlists and SPEF of both levels' sign-off runs
# ----------------------------------------------------------------------------

flat-timing:
	$(FLAT_RUN) timing --threads $(FLAT_THREADS) --jobs $(FLAT_JOBS)

clock-skew:
	$(FLAT_RUN) skew --threads $(FLAT_THREADS) --jobs $(FLAT_JOBS)

# ----------------------------------------------------------------------------
# Latest flow netlists without parasitics, which never pass
# ----------------------------------------------------------------------------

flat-timing-no-spef:
	$(FLAT_RUN) timing --no-spef --threads $(FLAT_THREADS) --jobs $(FLAT_JOBS)

clock-skew-no-spef:
	$(FLAT_RUN) skew --no-spef --threads $(FLAT_THREADS) --jobs $(FLAT_JOBS)

# ----------------------------------------------------------------------------
# The routed top's hold with the tile's late models alone, as sign-off reads
# them, and with the early models beside them, as the flow reads them
# ----------------------------------------------------------------------------

.PHONY: top-hold-models
top-hold-models: build/trigger_top/6_final.odb build/trigger_top/6_final.spef
	@mkdir -p build/checks/top_hold_models
	@for corner in SS FF; do for mode in func shift; do for models in late early; do \
	    CORNER=$$corner MODE=$$mode MODELS=$$models TILE_VIEWS=$(FINAL_VIEWS) \
	        openroad -no_init -no_splash -threads 2 -exit scripts/top_hold_models.tcl \
	        > build/checks/top_hold_models/$${corner}_$${mode}_$$models.log 2>&1 & \
	done; done; wait; done
	@for corner in SS FF; do for mode in func shift; do for models in late early; do \
	    grep -h '^hold ' build/checks/top_hold_models/$${corner}_$${mode}_$$models.log || \
	        { echo "FAIL no hold figure for $$corner $$mode $$models"; exit 1; }; \
	done; done; done

# ----------------------------------------------------------------------------
# Routed layers of the sample nets and their delay to the tile pins at SS
# ----------------------------------------------------------------------------

.PHONY: sample-net-layers
sample-net-layers: build/trigger_top/6_final.odb build/trigger_top/6_final.spef
	$(ODB_PY) scripts/sample_net_layers.py --odb build/trigger_top/6_final.odb --spef build/trigger_top/6_final.spef
