export DESIGN_NAME     = mxu_tile
export DESIGN_NICKNAME = mxu_tile
export PLATFORM        = asap7
export PLATFORM_DIR    = build/platform/asap7
export FLOW_VARIANT    = base
export WORK_HOME       = build/flow/mxu_tile

TILE_FLOW = flow/mxu_tile

# SOURCES
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(sort $(wildcard rtl/*.sv))
export SDC_FILE      = constraints/mxu_tile.func.sdc
export TILE_SDC      = constraints/mxu_tile.func.sdc

# LIBRARIES
# RVT first, so flip-flops, clock buffers, taps and ties are RVT. LVT is
# loaded for the repair's Vt swap only (synthesis is barred from it).
export ASAP7_USE_VT = RVT LVT
export CORNER       = WC
export CORNERS      = slow fast
export TILE_MACROS  = fakeram_256x64 fakeram7_128x64 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach macro,$(TILE_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(TILE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# The platform sets DONT_USE_CELLS itself, so mk/flow.mk passes it on make's
# command line.

# SYNTHESIS
# The platform's adder map builds adders from FAx1 and HAxp5 with an inverter
# on each carry. Left to ABC, the synthesized tile's worst slack at SS with
# ideal wires went from -1035 to -237 ps (the accumulator's add and residue
# check) and the PE products met, for 22% more cell area.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE          =

# FLOORPLAN
# The outline follows from the netlist (floorplan.tcl): the area from the
# utilization, the height from the aspect ratio but never below the stacked
# activation SRAMs.
export TILE_UTILIZATION  = 56
# The outline goal of the locked limits, which floorplan.tcl must not exceed.
export TILE_DIE_AREA_MAX := $(shell awk '/"die_area_um2"/ {found = 1} found && /^max/ {print $$3; exit}' signoff/mxu_tile.limits.toml)
export TILE_ASPECT_RATIO = 1.5
export TILE_STACK_GAP   = 4.0
export TILE_CORE_MARGIN = 1.0
export TILE_PIN_HALO    = 1.0
export TILE_SIDE_HALO   = 1.0
export TILE_HOLD_BAND   = 2.0
export TILE_SCAN_CHAINS = 8
export PRE_FLOORPLAN_TCL   = $(TILE_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(TILE_FLOW)/scan_swap.tcl
export IO_CONSTRAINTS      = $(TILE_FLOW)/io.tcl
export MACRO_PLACEMENT_TCL = $(TILE_FLOW)/macro_place.tcl
export MACRO_ROWS_HALO_X   = $(TILE_SIDE_HALO)
export MACRO_ROWS_HALO_Y   = $(TILE_SIDE_HALO)
export PDN_TCL             = $(TILE_FLOW)/pdn.tcl

# PLACEMENT
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TILE_FLOW)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(TILE_FLOW)/port_buffers.tcl
export POST_RESIZE_TCL       = $(TILE_FLOW)/supply.tcl
export POST_DETAIL_PLACE_TCL = $(TILE_FLOW)/supply.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# CLOCK TREE
# Repair runs in cts_post.tcl, after the constraints are read again with the
# tree's mean arrival.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL  = $(TILE_FLOW)/cts_pre.tcl
export POST_CTS_TCL = $(TILE_FLOW)/cts_post.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_R
# Clock pins are held to this slew at SS, which keeps them under sign-off's
# 60 ps at TT (clock_slew.tcl gives the ratio).
export TILE_CLOCK_SLEW_SS = 85

# TIMING REPAIR
# The first routed tile missed hold at FF by 1.7 ps at a weight SRAM address pin after
# padding to 10 ps at global route (run tile-route-first).
export HOLD_SLACK_MARGIN  = 20
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT    = 100

# ROUTING
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M5
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL   = $(TILE_FLOW)/grt_post.tcl

# FINAL REPORT
# The stock report reads the SPEF for one corner only, so the slow and fast
# corners are read and reported again here.
export POST_FINAL_REPORT_TCL = $(TILE_FLOW)/final_report.tcl
