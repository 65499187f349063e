# TILE VIEWS
# Abstract LEF and one Liberty model a corner of mxu_tile, for the top. They
# come from the placed tile until it is routed; then give
# TILE_VIEW_ODB=$(TILE_ECO_RESULTS)/6_final.odb (the tile's final layout), whose SPEF is read beside it.
# From a routed tile the netlist and SPEF go beside the views, for flat
# timing of the top.
TILE_VIEW_ODB     ?= $(TILE_RESULTS)/3_place.odb
TILE_VIEW_DIR     := $(TILE_WORK)/views
TILE_VIEW_CORNERS := slow typical fast
# Input slews of the setup and hold tables (ps), the last being the limit that the top must keep at
# every tile input; derived in the plan.
TILE_VIEW_SLEWS   := 10 45 80

# As the flow's stages, the views are written again when the content of their inputs changes.
TILE_VIEW_INPUTS := $(TILE_VIEW_ODB) $(wildcard $(basename $(TILE_VIEW_ODB)).spef) flow/mxu_tile/views.tcl \
  flow/mxu_tile/views.sdc flow/mxu_tile/view_tables.py constraints/mxu_tile.func.sdc /opt/signoff/sdc.tcl

$(TILE_STAMPS)/views.sha1: $(TILE_VIEW_INPUTS) tile-stamp-check
	@[ -f $(TILE_VIEW_ODB) ] || { echo "tile-views: no tile database $(TILE_VIEW_ODB)" >&2; exit 1; }
	@mkdir -p $(@D)
	@{ sha1sum $(TILE_VIEW_INPUTS); echo "$(TILE_VIEW_ODB) $(TILE_VIEW_CORNERS) $(TILE_VIEW_SLEWS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "views: inputs changed"; fi

.PHONY: tile-views
tile-views: platform $(TILE_VIEW_DIR)/mxu_tile_slow.lib

$(TILE_VIEW_DIR)/mxu_tile_slow.lib: $(TILE_STAMPS)/views.sha1
	rm -f $(TILE_VIEW_DIR)/mxu_tile.lef $(TILE_VIEW_DIR)/mxu_tile_*.lib $(TILE_VIEW_DIR)/mxu_tile.v $(TILE_VIEW_DIR)/mxu_tile.spef
	for corner in $(TILE_VIEW_CORNERS); do \
	  $(TILE_ORFS) run RUN_SCRIPT=flow/mxu_tile/views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    LOG_DIR=$(TILE_VIEW_DIR)/logs TILE_VIEW_CORNER=$$corner \
	    TILE_VIEW_ODB=$(TILE_VIEW_ODB) TILE_VIEW_SDC=flow/mxu_tile/views.sdc TILE_VIEW_DIR=$(TILE_VIEW_DIR) \
	    TILE_VIEW_SLEWS="$(TILE_VIEW_SLEWS)" TILE_VIEW_TABLES=flow/mxu_tile/view_tables.py || exit 1; \
	done
	for view in mxu_tile.lef $(foreach corner,$(TILE_VIEW_CORNERS),mxu_tile_$(corner).lib); do \
	  [ -s $(TILE_VIEW_DIR)/$$view ] || { echo "tile-views: $$view was not written" >&2; exit 1; }; \
	done
	if [ -f $(basename $(TILE_VIEW_ODB)).spef ]; then \
	  cp $(basename $(TILE_VIEW_ODB)).v $(TILE_VIEW_DIR)/mxu_tile.v && \
	  cp $(basename $(TILE_VIEW_ODB)).spef $(TILE_VIEW_DIR)/mxu_tile.spef; \
	fi
