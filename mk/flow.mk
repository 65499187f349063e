# MXU_TILE FLOW
# OpenROAD-flow-scripts from the project's root, on the platform copy. Each
# stage leaves its database under build/flow/mxu_tile, and a later target
# starts from it.

TILE_CONFIG  := flow/mxu_tile/config.mk
TILE_WORK    := build/flow/mxu_tile
TILE_RESULTS := $(TILE_WORK)/results/asap7/mxu_tile/base
TILE_CORES   ?= 8
TILE_CPUS    ?= 0-7

# DFFHQx4 and DFFLQx4 have no scan twin and neither has the flop with
# asynchronous set and reset. Synthesis maps to RVT alone, and LVT is left to
# the repair's Vt swap.
TILE_DONT_USE       := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*
TILE_SYNTH_DONT_USE := $(TILE_DONT_USE) *_ASAP7_75t_L

TILE_ORFS = taskset -c $(TILE_CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TILE_CONFIG) NUM_CORES=$(TILE_CORES)

.PHONY: platform tile-synth tile-floorplan tile-place tile-dplace vt-count floorplan-check

platform: build/platform/asap7/config.mk

build/platform/asap7/config.mk: flow/platform.sh
	./flow/platform.sh

# Only the synthesis target may check ORFS's dependencies. A later stage that
# did so would synthesize again under its own DONT_USE_CELLS, which admits
# LVT, so the stages below run ORFS's do- steps from this file's rules.

# ORFS judges a stage by file dates. From the floorplan on, a stage is
# redone when the content of its inputs changes instead: each has a stamp of
# checksums that is rewritten only when a sum differs, and the stage's
# database depends on the stamp. config.mk is arranged by stage, so a stage
# counts it only up to the heading of the first section that it does not
# read. A database that a stage writes is an input of the next by its date.
TILE_STAMPS := $(TILE_WORK)/stamps

define tile_stamp
$(TILE_STAMPS)/$(1).sha1: $(2) tile-stamp-check
	@mkdir -p $$(@D)
	@{ sha1sum $(2) $(3); $(if $(4),sed '/^# $(4)/q',cat) $(TILE_CONFIG) | sha1sum; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

.PHONY: tile-stamp-check
tile-stamp-check:

TILE_PLACE_INPUTS := constraints/mxu_tile.func.sdc /opt/signoff/sdc.tcl \
  $(addprefix flow/mxu_tile/,floorplan.tcl io.tcl macro_place.tcl pdn.tcl scan_swap.tcl scan_stitch.tcl supply.tcl port_buffers.tcl)
$(eval $(call tile_stamp,2_floorplan,$(TILE_RESULTS)/1_synth.odb,$(TILE_PLACE_INPUTS),CLOCK TREE))

tile-synth: platform
	$(TILE_ORFS) DONT_USE_CELLS='$(TILE_SYNTH_DONT_USE)' synth

tile-floorplan: tile-synth $(TILE_RESULTS)/2_floorplan.odb

$(TILE_RESULTS)/2_floorplan.odb: $(TILE_STAMPS)/2_floorplan.sha1
	$(TILE_ORFS) DONT_USE_CELLS='$(TILE_DONT_USE)' do-floorplan

# Through global placement, as CI runs it: the check stops on an
# unconstrained endpoint, a constraint that matches nothing, an illegal macro
# or an unconnected supply.
tile-place: tile-floorplan $(TILE_RESULTS)/3_3_place_gp.odb
	$(TILE_ORFS) DONT_USE_CELLS='$(TILE_DONT_USE)' run RUN_SCRIPT=flow/mxu_tile/place_check.tcl \
	  RUN_LOG_NAME_STEM=3_3_place_check TILE_CHECK_ODB=3_3_place_gp.odb

$(TILE_RESULTS)/3_3_place_gp.odb: $(TILE_RESULTS)/2_floorplan.odb
	$(TILE_ORFS) DONT_USE_CELLS='$(TILE_DONT_USE)' do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

tile-dplace: tile-place $(TILE_RESULTS)/3_place.odb

$(TILE_RESULTS)/3_place.odb: $(TILE_RESULTS)/3_3_place_gp.odb
	$(TILE_ORFS) DONT_USE_CELLS='$(TILE_DONT_USE)' do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

vt-count: tile-synth
	python3 scripts/vt_count.py $(TILE_RESULTS)/1_2_yosys.v
	if [ -f $(TILE_RESULTS)/3_place.odb ]; then \
	  $(TILE_ORFS) run RUN_SCRIPT=flow/mxu_tile/write_netlist.tcl RUN_LOG_NAME_STEM=3_place_netlist \
	    TILE_NETLIST_ODB=3_place.odb && \
	  python3 scripts/vt_count.py $(TILE_RESULTS)/3_place.v; fi

floorplan-check: tile-place
	$(TILE_ORFS) run RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=floorplan_check \
	  TILE_CHECK_ODB=$(if $(wildcard $(TILE_RESULTS)/3_place.odb),3_place.odb,3_3_place_gp.odb)

# CLOCK TREE TO GDS
.PHONY: tile-cts tile-grt tile-route tile-final

TILE_CTS_INPUTS   := constraints/mxu_tile.func.sdc /opt/signoff/sdc.tcl \
  flow/mxu_tile/cts_pre.tcl flow/mxu_tile/cts_post.tcl flow/mxu_tile/hold_pad.tcl flow/mxu_tile/clock_slew.tcl
TILE_GRT_INPUTS   := flow/mxu_tile/grt_post.tcl flow/mxu_tile/hold_pad.tcl flow/mxu_tile/clock_slew.tcl
TILE_FINAL_INPUTS := flow/mxu_tile/final_report.tcl

$(eval $(call tile_stamp,4_cts,$(TILE_RESULTS)/3_place.odb,$(TILE_RESULTS)/3_place.sdc $(TILE_CTS_INPUTS),ROUTING))
$(eval $(call tile_stamp,5_1_grt,$(TILE_RESULTS)/4_cts.odb,$(TILE_RESULTS)/4_cts.sdc $(TILE_GRT_INPUTS),FINAL REPORT))
$(eval $(call tile_stamp,5_route,$(TILE_RESULTS)/5_1_grt.odb,$(TILE_RESULTS)/5_1_grt.sdc,FINAL REPORT))
$(eval $(call tile_stamp,6_final,$(TILE_RESULTS)/5_route.odb,$(TILE_RESULTS)/5_route.sdc $(TILE_FINAL_INPUTS)))

tile-cts: tile-dplace $(TILE_RESULTS)/4_cts.odb

$(TILE_RESULTS)/4_cts.odb: $(TILE_STAMPS)/4_cts.sha1
	$(TILE_ORFS) DONT_USE_CELLS='$(TILE_DONT_USE)' do-4_1_cts do-4_cts

tile-grt: tile-cts $(TILE_RESULTS)/5_1_grt.odb

$(TILE_RESULTS)/5_1_grt.odb: $(TILE_STAMPS)/5_1_grt.sha1
	$(TILE_ORFS) DONT_USE_CELLS='$(TILE_DONT_USE)' do-5_1_grt

tile-route: tile-grt $(TILE_RESULTS)/5_route.odb

$(TILE_RESULTS)/5_route.odb: $(TILE_STAMPS)/5_route.sha1
	$(TILE_ORFS) DONT_USE_CELLS='$(TILE_DONT_USE)' do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Filling, extraction and the final report write 6_final.odb, its SPEF and
# netlist, then the GDS is streamed from 6_final.def.
tile-final: tile-route $(TILE_RESULTS)/6_final.odb

$(TILE_RESULTS)/6_final.odb: $(TILE_STAMPS)/6_final.sha1
	rm -f $(TILE_RESULTS)/6_final.spef $(TILE_RESULTS)/6_final.gds
	$(TILE_ORFS) DONT_USE_CELLS='$(TILE_DONT_USE)' do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(TILE_ORFS) DONT_USE_CELLS='$(TILE_DONT_USE)' do-gds
	for result in 6_final.odb 6_final.spef 6_final.v 6_final.gds; do \
	  [ -s $(TILE_RESULTS)/$$result ] || { echo "tile-final: $$result was not written" >&2; exit 1; }; \
	done

# TIMING ECO
# RVT to LVT on the routed tile's failing setup paths, with no cell moved and no wire changed, by
# the top's script (flow/falun_mxu/eco.tcl), as the eco variant, the tile's final layout. Cells
# with less hold slack than the guard (ps) stay RVT: the rebuilt tile of commit 5fcdf59 missed
# setup by 7.5 ps on one endpoint and had 7.2 ps of hold at FF in sign-off.
.PHONY: tile-eco
TILE_ECO_RESULTS    := $(TILE_WORK)/results/asap7/mxu_tile/eco
TILE_ECO_HOLD_GUARD ?= 10

$(eval $(call tile_stamp,eco,$(TILE_RESULTS)/6_final.odb,$(TILE_RESULTS)/6_final.spef flow/falun_mxu/eco.tcl \
  flow/falun_mxu/eco_common.tcl $(TILE_FINAL_INPUTS)))

tile-eco: tile-final $(TILE_ECO_RESULTS)/6_final.odb

$(TILE_ECO_RESULTS)/6_final.odb: $(TILE_STAMPS)/eco.sha1
	mkdir -p $(TILE_ECO_RESULTS)
	rm -f $(TILE_ECO_RESULTS)/6_final.*
	cp $(TILE_RESULTS)/6_final.odb $(TILE_ECO_RESULTS)/6_eco_in.odb
	cp $(TILE_RESULTS)/6_final.sdc $(TILE_ECO_RESULTS)/6_eco_in.sdc
	cp $(TILE_RESULTS)/6_final.spef $(TILE_ECO_RESULTS)/6_eco_in.spef
	cp $(TILE_RESULTS)/1_2_yosys.v $(TILE_RESULTS)/1_synth.sdc $(TILE_ECO_RESULTS)/
	$(TILE_ORFS) DONT_USE_CELLS='$(TILE_DONT_USE)' FLOW_VARIANT=eco run RUN_SCRIPT=flow/falun_mxu/eco.tcl \
	  RUN_LOG_NAME_STEM=6_eco TOP_ECO_HOLD_GUARD=$(TILE_ECO_HOLD_GUARD)
	$(TILE_ORFS) DONT_USE_CELLS='$(TILE_DONT_USE)' FLOW_VARIANT=eco do-6_report
	$(TILE_ORFS) DONT_USE_CELLS='$(TILE_DONT_USE)' FLOW_VARIANT=eco do-gds
	for result in 6_final.odb 6_final.spef 6_final.v 6_final.gds; do \
	  [ -s $(TILE_ECO_RESULTS)/$$result ] || { echo "tile-eco: $$result was not written" >&2; exit 1; }; \
	done

# Picture of the placed tile, from the DEF that write_netlist.tcl leaves
TILE_LEFS = $(addprefix $(CURDIR)/build/platform/asap7/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_L_1x_220121a.lef fakeram_256x64.lef fakeram7_128x64.lef fakeregfile_128x64.lef)

.PHONY: tile-image
tile-image: tile-dplace
	$(TILE_ORFS) run RUN_SCRIPT=flow/mxu_tile/write_netlist.tcl RUN_LOG_NAME_STEM=3_place_netlist TILE_NETLIST_ODB=3_place.odb
	klayout -zz -r flow/mxu_tile/image.py -rd def=$(TILE_RESULTS)/3_place.def -rd lefs="$(TILE_LEFS)" \
	  -rd png=$(TILE_WORK)/3_place.png

# Sign-off's feed points, from the routed tile's M5 straps
.PHONY: tile-power-sources
tile-power-sources: $(TILE_RESULTS)/6_final.odb
	TILE_POWER_ODB=$< openroad -exit -no_init -no_splash flow/mxu_tile/power_sources.tcl

# Picture of the routed tile, beside the placed one that 'make pictures' draws
.PHONY: tile-picture-route
tile-picture-route: $(TILE_RESULTS)/6_final.odb
	mkdir -p build/picture
	PICTURE_ODB=$< PICTURE_RECTS=build/picture/mxu_tile_route.rects \
	  openroad -exit -no_init -no_splash flow/picture/dump.tcl
	python3 flow/picture/draw.py build/picture/mxu_tile_route.rects runs/mxu_tile_route.png 900

# Clock arrivals at the port registers of a stage's database
TILE_REPORT_ODB ?= 6_final.odb

.PHONY: tile-clock-report
tile-clock-report: platform
	$(TILE_ORFS) run RUN_SCRIPT=flow/mxu_tile/clock_report.tcl RUN_LOG_NAME_STEM=clock_report_$(basename $(TILE_REPORT_ODB)) \
	  TILE_REPORT_ODB=$(TILE_REPORT_ODB)
