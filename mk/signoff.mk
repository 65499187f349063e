# SIGN-OFF
# Both levels from a clean flow to GDS, the sign-off runs of both levels whole, and the project's own
# checks on the final databases. Outside CI; it takes hours. Every judgement runs even when an
# earlier one fails, and the target fails at the end with the list.
# The top's flow ends with its ECOs (make top-eco, top-eco-route, top-eco-final, top-eco-balance,
# top-eco-balance-final, top-eco-third, top-eco-hold), so the top is judged on the last one's variant, ecod.
# SIGNOFF_RUN_ARGS passes more options to both sign-off runs (--record, for one).
SIGNOFF_OUT      ?= build/signoff
SIGNOFF_VARIANT  ?= ecod
SIGNOFF_RUN_ARGS ?=
SIGNOFF_CHECKS := check-xcheck check-vt check-floorplan-top floorplan-check-final check-scan \
  check-flat-timing check-view-flat check-skew coverage

.PHONY: signoff signoff-clean signoff-flow signoff-judge signoff-run-tile signoff-run-top floorplan-check-final

signoff:
	$(MAKE) --no-print-directory signoff-clean
	$(MAKE) --no-print-directory signoff-flow
	$(MAKE) --no-print-directory signoff-judge

# Only the flow's own outputs go; the platform copy is rebuilt by its rule if it is missing.
signoff-clean:
	rm -rf $(foreach kind,results logs reports objects,build/flow/mxu_tile/$(kind)/asap7/mxu_tile/base build/flow/mxu_tile/$(kind)/asap7/mxu_tile/eco \
	  $(foreach variant,base eco ecor ecof ecob ecobf ecoc ecod,build/flow/falun_mxu/$(kind)/asap7/falun_mxu/$(variant))) \
	  $(TILE_STAMPS) $(TOP_STAMPS) build/flow/mxu_tile/views

signoff-flow:
	$(MAKE) --no-print-directory tile-synth
	$(MAKE) --no-print-directory tile-dplace
	$(MAKE) --no-print-directory tile-cts
	$(MAKE) --no-print-directory tile-route
	$(MAKE) --no-print-directory tile-final
	$(MAKE) --no-print-directory tile-eco
	$(MAKE) --no-print-directory tile-views TILE_VIEW_ODB=$(TILE_ECO_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory top-synth
	$(MAKE) --no-print-directory top-place
	$(MAKE) --no-print-directory top-cts
	$(MAKE) --no-print-directory top-route
	$(MAKE) --no-print-directory top-final
	$(MAKE) --no-print-directory top-eco
	$(MAKE) --no-print-directory top-eco-route
	$(MAKE) --no-print-directory top-eco-final
	$(MAKE) --no-print-directory top-eco-balance
	$(MAKE) --no-print-directory top-eco-balance-final
	$(MAKE) --no-print-directory top-eco-third
	$(MAKE) --no-print-directory top-eco-hold

signoff-judge:
	@failed=""; \
	for step in signoff-run-tile signoff-run-top $(SIGNOFF_CHECKS); do \
	  echo "== $$step"; \
	  $(MAKE) --no-print-directory $$step CHECK_STAGE=6_final \
	    CHECK_TOP_RESULTS=build/flow/falun_mxu/results/asap7/falun_mxu/$(SIGNOFF_VARIANT) || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every run and check passed"

# The top's levels check reads the tile's report from $(SIGNOFF_OUT)/mxu_tile, so the tile runs first.
signoff-run-tile:
	signoff run signoff/mxu_tile.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RUN_ARGS) --out $(SIGNOFF_OUT)/mxu_tile

signoff-run-top:
	signoff run signoff/falun_mxu.toml -D variant=$(SIGNOFF_VARIANT) -j $(SIGNOFF_CORES) $(SIGNOFF_RUN_ARGS) \
	  --out $(SIGNOFF_OUT)/falun_mxu

floorplan-check-final:
	$(TILE_ORFS) run RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=floorplan_check_final \
	  TILE_CHECK_ODB=6_final.odb
