export DESIGN_NAME     = falun_mxu
export DESIGN_NICKNAME = falun_mxu
export PLATFORM        = asap7
export PLATFORM_DIR    = build/platform/asap7
export FLOW_VARIANT    = base
export WORK_HOME       = build/flow/falun_mxu

TOP_FLOW = flow/falun_mxu

# SOURCES
# The tiles are hardened: mxu_tile comes from its Liberty, so only the cluster's own modules are
# read and slang keeps mxu_tile a black box.
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(addprefix rtl/, \
  falun_mxu.sv \
  mxu_reset_sync.sv \
  mxu_sync.sv \
  mxu_icg.sv \
  mxu_skid.sv \
  mxu_fill.sv \
  mxu_drain.sv \
  mxu_drain_buffer.sv \
  mxu_drain_merge.sv \
  mxu_drain_node.sv \
  mxu_regs.sv \
  mxu_cdc.sv \
  mxu_clk_regs.sv \
  mxu_fault.sv)
export SDC_FILE      = constraints/falun_mxu.func.sdc

# TILE VIEWS
TILE_VIEWS ?= build/flow/mxu_tile/views
export TILE_LEF = $(TILE_VIEWS)/mxu_tile.lef

# LIBRARIES
# RVT first, so flip-flops, clock buffers, taps and ties are RVT. LVT is loaded for the repair's
# Vt swap only (synthesis is barred from it).
export ASAP7_USE_VT    = RVT LVT
export CORNER          = WC
export CORNERS         = slow fast
export ADDITIONAL_LEFS = $(TILE_LEF)
export ADDITIONAL_LIBS = $(TILE_VIEWS)/mxu_tile_slow.lib
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(TILE_VIEWS)/mxu_tile_slow.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(TILE_VIEWS)/mxu_tile_fast.lib

# The platform sets DONT_USE_CELLS itself, so mk/top.mk passes it on make's command line.

# SYNTHESIS
# Without the adder map ABC builds the 32-bit counters of the register bank for delay. Mapped to
# half-adder cells they ripple through 32 stages, about 1.1 ns at SS.
export ADDER_MAP_FILE =

# With this set, the functional SDC leaves scan_en and test_mode free, so that their nets are
# buffered and the shift paths get hold repair. Sign-off holds them by case analysis in each mode.
export FALUN_TEST_PORTS_FREE = 1

# FLOORPLAN
# The die follows from the tile's outline, as floorplan.tcl derives it: 5 um margins on the west,
# east and south, three channels of 10 um, a spine of 24 um and a north strip of 8 um.
TILE_SIZE := $(shell awk '/^ *SIZE / {print $$2, $$4; exit}' $(TILE_LEF) 2>/dev/null)
ifneq ($(words $(TILE_SIZE)),2)
  $(error $(TILE_LEF) gives no tile size)
endif
TOP_DIE := $(shell echo $(TILE_SIZE) | awk '{printf "%.3f %.3f", 5 + 4 * $$1 + 3 * 10 + 5, 5 + 2 * $$2 + 24 + 8}')
export DIE_AREA  = 0 0 $(TOP_DIE)
# The outline goal of the locked limits, which floorplan.tcl holds the die to.
export TOP_DIE_AREA_MAX := $(shell awk '/"die_area_um2"/ {found = 1} found && /^max/ {print $$3; exit}' signoff/falun_mxu.limits.toml)
export CORE_AREA = 0.540 0.540 $(shell echo $(TOP_DIE) | awk '{printf "%.3f %.3f", $$1 - 0.54, $$2 - 0.54}')

export POST_FLOORPLAN_TCL  = flow/mxu_tile/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/floorplan.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 1
export MACRO_ROWS_HALO_Y   = 1
export PDN_TCL             = $(TOP_FLOW)/pdn.tcl

# PLACEMENT
export PRE_IO_PLACEMENT_TCL = $(TOP_FLOW)/pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/scan/scan_stitch.tcl
# The north ports' registers are fixed beside their pins for global placement (port_registers.tcl).
export PRE_GLOBAL_PLACE_TCL  = $(TOP_FLOW)/port_registers.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/port_registers_release.tcl
export IO_PLACER_H   = M4
export IO_PLACER_V   = M5
# At 0.55 the drain buffers and the fill tree's junction packed the spine to 52 to 56% in 10 um bins,
# and the detailed router's first two passes left 2,023 violations, 92% of them in the spine, mostly
# end-of-line keep-outs on M2 and M4 (run top-route-probe, before any hold buffer). The spine has
# room to spread them.
export PLACE_DENSITY = 0.35
# The cluster logic covers about 2% of the die and routes without overflow either way. Routability
# mode cost 19 minutes of global placement for the same wire length and 26 ps less slack.
export GPL_ROUTABILITY_DRIVEN = 0

# Repair to 20% inside the slew and capacitance limits. Run top-signoff-98cde06 found 43 pins over
# the 320 ps slew limit on the routed wires, most by up to 60 ps, after repair to the limit itself
# on estimated wires.
export SLEW_MARGIN = 20
export CAP_MARGIN  = 20
# Repair with every wire under 120 um (commit 115ee1b) split the long nets into chains of BUFx2
# whose routed slews reached 250 to 290 ps: setup after the global route's incremental route fell
# from -61.9 ps (run top-route-bc092e6) to -222.3 ps, so it was taken out again.

# SCAN
# Chains 0 to 2 on clk and chain 3 on pclk, ending at the west edge beside the test pins.
export SCAN_CHAINS       = clk 3 pclk 1
export SCAN_ENDS         = west
export SCAN_LAST_EXCLUDE = *sync.stage1*

# CLOCK TREE
# Repair runs in cts_post.tcl, after the constraints are read again with the tree's mean arrival.
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_SDC      = constraints/falun_mxu.func.sdc
export TOP_TILE_SLOW_LIB = $(TILE_VIEWS)/mxu_tile_slow.lib
export PRE_CTS_TCL  = $(TOP_FLOW)/cts_pre.tcl
export POST_CTS_TCL = $(TOP_FLOW)/cts_post.tcl

# TIMING REPAIR
# Buffer removal stays on. Turned off (commit 8deb7de, against a 276 um net that it had made of
# a split configuration net in run top-route-115ee1b), it gave -104.9 ps after the global route's
# incremental route and -125.3 ps at the end (run top-route-684904d), against -61.9 and -36.1 ps with
# it on (run top-route-bc092e6), from the same clock tree.
export HOLD_SLACK_MARGIN  = 10
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT    = 100

# ROUTING
# The global router gets 85% of each layer's tracks, not the platform's 75% (flow/falun_mxu/grt_pre.tcl).
# From the same clock tree (run top-route-5ba647b), the stage ended at -61.9 ps setup with 125 slew pins
# after its incremental routes, and at +0.3 ps with 2 at 0.15; its repaired nets no longer run round
# the spine over the tiles (record runs/top-grt-capacity.rst).
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/grt_pre.tcl
export TOP_GRT_ADJUSTMENT   = 0.15
# Signals stay on M1 to M7; M8 and M9 carry power only.
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7
# A violation report after every pass of the detailed router, to read where it spends its passes
export DETAILED_ROUTE_ARGS   = -verbose 1 -drc_report_iter_step 1

# FINISHING
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/final_pre.tcl

# The tile's GDS is merged once the tile is routed. Until then its cell stays empty in the top's GDS.
TILE_GDS ?= build/flow/mxu_tile/results/asap7/mxu_tile/eco/6_final.gds
ifneq ($(wildcard $(TILE_GDS)),)
  export ADDITIONAL_GDS  = $(TILE_GDS)
  export GDS_ALLOW_EMPTY = fake.*
else
  export GDS_ALLOW_EMPTY = mxu_tile|fake.*
endif
