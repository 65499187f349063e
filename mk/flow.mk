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
TILE_HOOKS := $(wildcard flow/mxu_tile/*.tcl) $(TILE_CONFIG) constraints/mxu_tile.func.sdc

tile-synth: platform
	$(TILE_ORFS) DONT_USE_CELLS='$(TILE_SYNTH_DONT_USE)' synth

tile-floorplan: tile-synth $(TILE_RESULTS)/2_floorplan.odb

$(TILE_RESULTS)/2_floorplan.odb: $(TILE_RESULTS)/1_synth.odb $(TILE_HOOKS)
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

# Picture of the placed tile, from the DEF that write_netlist.tcl leaves
TILE_LEFS = $(addprefix $(CURDIR)/build/platform/asap7/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_L_1x_220121a.lef fakeram_256x64.lef fakeram7_128x64.lef fakeregfile_128x64.lef)

.PHONY: tile-image
tile-image: tile-dplace
	$(TILE_ORFS) run RUN_SCRIPT=flow/mxu_tile/write_netlist.tcl RUN_LOG_NAME_STEM=3_place_netlist TILE_NETLIST_ODB=3_place.odb
	klayout -zz -r flow/mxu_tile/image.py -rd def=$(TILE_RESULTS)/3_place.def -rd lefs="$(TILE_LEFS)" \
	  -rd png=$(TILE_WORK)/3_place.png
