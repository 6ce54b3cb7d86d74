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
