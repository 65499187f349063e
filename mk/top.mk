# FALUN_MXU FLOW
# OpenROAD-flow-scripts from the project's root, on the platform copy, with the tiles as hardened
# macros from TILE_VIEWS. Each stage leaves its database under build/flow/falun_mxu, and a later
# target starts from it.

TOP_CONFIG  := flow/falun_mxu/config.mk
TOP_CORES   ?= 8
TOP_CPUS    ?= 7-14

# As in the tile: no flop without a scan twin, and LVT only for the repair's Vt swap.
TOP_DONT_USE       := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*
TOP_SYNTH_DONT_USE := $(TOP_DONT_USE) *_ASAP7_75t_L

TOP_ORFS = taskset -c $(TOP_CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_CONFIG) NUM_CORES=$(TOP_CORES)

.PHONY: top-synth top-floorplan top-place

top-synth: platform
	$(TOP_ORFS) DONT_USE_CELLS='$(TOP_SYNTH_DONT_USE)' synth

top-floorplan: top-synth
	$(TOP_ORFS) DONT_USE_CELLS='$(TOP_DONT_USE)' floorplan

top-place: top-floorplan
	$(TOP_ORFS) DONT_USE_CELLS='$(TOP_DONT_USE)' place
