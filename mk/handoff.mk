# HAND-OFF
# What chip integration takes of each level, in HANDOFF_DIR/<level>: GDS, abstract, Liberty,
# netlists, sign-off's parasitics and constraints, reports and a manifest (scripts/handoff/). Views
# that the flow or sign-off wrote are copied with their dates, and the rest is written here from
# the final database. A source that is missing, empty or older than its database stops the target.
HANDOFF_DIR          ?= build/handoff
HANDOFF_SIGNOFF      ?= build/signoff
HANDOFF_TOP_VARIANT  ?= ecod
HANDOFF_WORK         ?= $(HANDOFF_DIR).work
HANDOFF_TILE_RESULTS ?= build/flow/mxu_tile/results/asap7/mxu_tile/eco
HANDOFF_TOP_RESULTS  ?= build/flow/falun_mxu/results/asap7/falun_mxu/$(HANDOFF_TOP_VARIANT)
HANDOFF_TILE_VIEWS   ?= build/flow/mxu_tile/views
HANDOFF_CPUS         ?= 0-3
HANDOFF_THREADS      ?= 4

# The cluster's models have scalar setup and hold arcs, taken at this input transition (ps), the
# middle slew of the tile views' tables.
HANDOFF_TOP_SLEW := 45

HANDOFF_TILE_OUT := $(HANDOFF_DIR)/mxu_tile
HANDOFF_TOP_OUT  := $(HANDOFF_DIR)/falun_mxu

HANDOFF_SDC_NOTE := --note "The SDC files hold sign-off's constraints as read, in ns and fF: read them after set_cmd_units -time ns -capacitance fF."

HANDOFF_TILE = python3 scripts/handoff/handoff.py --level mxu_tile --results $(HANDOFF_TILE_RESULTS) \
  --signoff $(HANDOFF_SIGNOFF) --views $(HANDOFF_TILE_VIEWS) --out $(HANDOFF_TILE_OUT) $(HANDOFF_SDC_NOTE)

HANDOFF_TOP = python3 scripts/handoff/handoff.py --level falun_mxu --results $(HANDOFF_TOP_RESULTS) \
  --signoff $(HANDOFF_SIGNOFF) --out $(HANDOFF_TOP_OUT) --macro-database $(HANDOFF_TILE_RESULTS)/6_final.odb \
  --macro-file $(HANDOFF_TILE_VIEWS)/mxu_tile_slow.lib --macro-file $(HANDOFF_TILE_VIEWS)/mxu_tile_fast.lib \
  --macro-file $(HANDOFF_TILE_RESULTS)/6_final.v $(HANDOFF_SDC_NOTE) \
  --note "The Liberty models have scalar setup and hold arcs at an input transition of $(HANDOFF_TOP_SLEW) ps." \
  --note "reports/vt.txt counts the cluster's own cells, then those of the whole cluster with the tiles' netlists."

# One OpenROAD session through ORFS's run target, in the work folder. Only the hand-off's own lines
# and errors are shown, and the whole log stays beside it.
HANDOFF_ORFS = taskset -c $(HANDOFF_CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  NUM_CORES=$(HANDOFF_THREADS) WORK_HOME=$(abspath $(HANDOFF_WORK))/orfs TILE_VIEWS=$(HANDOFF_TILE_VIEWS)

define handoff_session
( $(HANDOFF_ORFS) DESIGN_CONFIG=$(1) run RUN_SCRIPT=$(2) RUN_LOG_NAME_STEM=$(3) $(4) > $(HANDOFF_WORK)/$(3).log 2>&1; \
  status=$$?; grep -E '^(handoff|\[ERROR|Error)' $(HANDOFF_WORK)/$(3).log; \
  [ $$status -eq 0 ] || echo "handoff: $(3) failed, see $(HANDOFF_WORK)/$(3).log" >&2; exit $$status )
endef

.PHONY: handoff handoff-mxu_tile handoff-falun_mxu handoff-mxu_tile-flow handoff-falun_mxu-flow handoff-selftest

handoff: handoff-mxu_tile handoff-falun_mxu
	@echo "handoff: both levels in $(HANDOFF_DIR)"

# Every source of a level is checked before anything is written, and a level's folder is emptied
# first, so that a failed run leaves no older hand-off behind.
handoff-mxu_tile:
	rm -rf $(HANDOFF_TILE_OUT)
	$(HANDOFF_TILE) sources
	$(MAKE) --no-print-directory handoff-mxu_tile-flow
	$(HANDOFF_TILE) --part signoff collect
	$(HANDOFF_TILE) manifest

handoff-falun_mxu:
	rm -rf $(HANDOFF_TOP_OUT)
	$(HANDOFF_TOP) sources
	$(MAKE) --no-print-directory handoff-falun_mxu-flow
	$(HANDOFF_TOP) --part signoff collect
	$(HANDOFF_TOP) manifest

# FLOW PART
# The items that come from the flow alone. The tile's abstract and Liberty are its views as the
# top reads them. The cluster's abstract and its models at SS and FF are written here, each model
# in a session of its own with the tiles' views of that corner.
handoff-mxu_tile-flow:
	$(HANDOFF_TILE) --part flow sources
	mkdir -p $(HANDOFF_WORK) $(HANDOFF_TILE_OUT)/reports
	rm -f $(HANDOFF_TILE_OUT)/manifest.*
	$(call handoff_session,$(TILE_CONFIG),scripts/handoff/database.tcl,mxu_tile_database, \
	  HANDOFF_ODB=$(HANDOFF_TILE_RESULTS)/6_final.odb HANDOFF_OUT=$(HANDOFF_TILE_OUT) HANDOFF_ABSTRACT=0)
	$(HANDOFF_TILE) --part flow collect
	python3 scripts/vt_count.py $(HANDOFF_TILE_OUT)/netlist/mxu_tile.v > $(HANDOFF_TILE_OUT)/reports/vt.txt \
	  || { cat $(HANDOFF_TILE_OUT)/reports/vt.txt; exit 1; }

handoff-falun_mxu-flow:
	$(HANDOFF_TOP) --part flow sources
	mkdir -p $(HANDOFF_WORK) $(HANDOFF_TOP_OUT)/reports
	rm -f $(HANDOFF_TOP_OUT)/manifest.*
	$(call handoff_session,$(TOP_CONFIG),scripts/handoff/database.tcl,falun_mxu_database, \
	  HANDOFF_ODB=$(HANDOFF_TOP_RESULTS)/6_final.odb HANDOFF_OUT=$(HANDOFF_TOP_OUT) HANDOFF_ABSTRACT=1)
	for corner in slow fast; do \
	  $(call handoff_session,$(TOP_CONFIG),scripts/handoff/model.tcl,falun_mxu_model_$$corner, \
	    HANDOFF_CORNER=$$corner HANDOFF_MACRO_LIBS=$(HANDOFF_TILE_VIEWS)/mxu_tile_$$corner.lib \
	    HANDOFF_ODB=$(HANDOFF_TOP_RESULTS)/6_final.odb HANDOFF_SPEF=$(HANDOFF_TOP_RESULTS)/6_final.spef \
	    HANDOFF_SDC=scripts/handoff/model.sdc HANDOFF_SLEW=$(HANDOFF_TOP_SLEW) \
	    HANDOFF_LIB=$(HANDOFF_TOP_OUT)/lib/falun_mxu_$$corner.lib) || exit 1; \
	done
	$(HANDOFF_TOP) --part flow collect
	{ python3 scripts/vt_count.py $(HANDOFF_TOP_OUT)/netlist/falun_mxu.v && echo && \
	  python3 scripts/vt_count.py $(HANDOFF_TOP_OUT)/netlist/falun_mxu.v $(HANDOFF_TILE_RESULTS)/6_final.v; } \
	  > $(HANDOFF_TOP_OUT)/reports/vt.txt || { cat $(HANDOFF_TOP_OUT)/reports/vt.txt; exit 1; }

# SELF-TEST
# make handoff must stop on each bad input below, with the message named, and this target fails
# where it does not. Each case is built in the work folder from links to the tile's real files, and
# the same sources must first pass as they are, so that only the bad input can stop the run.
HANDOFF_SELFTEST := $(HANDOFF_WORK)/selftest
HANDOFF_SIGNOFF_TILE := $(abspath $(HANDOFF_SIGNOFF))/mxu_tile

define handoff_must_fail
$(MAKE) --no-print-directory -j1 handoff HANDOFF_DIR=$(HANDOFF_SELFTEST)/$(1) HANDOFF_WORK=$(HANDOFF_SELFTEST)/$(1).work $(2) \
  > $(HANDOFF_SELFTEST)/$(1).log 2>&1; status=$$?; \
if [ $$status -ne 0 ] && grep -q '$(3)' $(HANDOFF_SELFTEST)/$(1).log; then \
  echo "$(1): make handoff stops: $$(grep -m1 '$(3)' $(HANDOFF_SELFTEST)/$(1).log)"; \
else echo "$(1): make handoff did not stop as expected (see $(HANDOFF_SELFTEST)/$(1).log)"; exit 1; fi
endef

handoff-selftest:
	rm -rf $(HANDOFF_SELFTEST)
	mkdir -p $(HANDOFF_SELFTEST)/touched_database.flow $(HANDOFF_SELFTEST)/missing_spef.signoff/mxu_tile/parasitics \
	  $(HANDOFF_SELFTEST)/empty_view.views
	$(HANDOFF_TILE) --out $(HANDOFF_SELFTEST)/good sources
	cp $(HANDOFF_TILE_RESULTS)/6_final.odb $(HANDOFF_SELFTEST)/touched_database.flow/
	ln -s $(abspath $(HANDOFF_TILE_RESULTS))/6_final.gds $(HANDOFF_SELFTEST)/touched_database.flow/
	$(call handoff_must_fail,touched_database,HANDOFF_TILE_RESULTS=$(HANDOFF_SELFTEST)/touched_database.flow,is older than its database)
	for entry in $(filter-out %/parasitics,$(wildcard $(HANDOFF_SIGNOFF_TILE)/*)); do \
	  ln -s $$entry $(HANDOFF_SELFTEST)/missing_spef.signoff/mxu_tile/ || exit 1; \
	done
	ln -s $(HANDOFF_SIGNOFF_TILE)/parasitics/TT.spef $(HANDOFF_SIGNOFF_TILE)/parasitics/FF.spef \
	  $(HANDOFF_SELFTEST)/missing_spef.signoff/mxu_tile/parasitics/
	$(call handoff_must_fail,missing_spef,HANDOFF_SIGNOFF=$(HANDOFF_SELFTEST)/missing_spef.signoff,parasitics/SS.spef is missing)
	ln -s $(abspath $(HANDOFF_TILE_VIEWS))/mxu_tile.lef $(abspath $(HANDOFF_TILE_VIEWS))/mxu_tile_slow.lib \
	  $(abspath $(HANDOFF_TILE_VIEWS))/mxu_tile_typical.lib $(HANDOFF_SELFTEST)/empty_view.views/
	touch $(HANDOFF_SELFTEST)/empty_view.views/mxu_tile_fast.lib
	$(call handoff_must_fail,empty_view,HANDOFF_TILE_VIEWS=$(HANDOFF_SELFTEST)/empty_view.views,mxu_tile_fast.lib is empty)
	@echo "handoff-selftest: make handoff stopped on each of 3 bad inputs"
