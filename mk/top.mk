# FALUN_MXU FLOW
# OpenROAD-flow-scripts from the project's root, on the platform copy, with the tiles as hardened
# macros from TILE_VIEWS. Each stage leaves its database under build/flow/falun_mxu, and a later
# target starts from it.

TOP_CONFIG  := flow/falun_mxu/config.mk
TOP_WORK    := build/flow/falun_mxu
TOP_RESULTS := $(TOP_WORK)/results/asap7/falun_mxu/base
TOP_CORES   ?= 8
TOP_CPUS    ?= 7-14

# As in the tile: no flop without a scan twin, and LVT only for the repair's Vt swap.
TOP_DONT_USE       := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*
TOP_SYNTH_DONT_USE := $(TOP_DONT_USE) *_ASAP7_75t_L

TOP_ORFS = taskset -c $(TOP_CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_CONFIG) NUM_CORES=$(TOP_CORES) DONT_USE_CELLS='$(TOP_DONT_USE)'

# The detailed router is most of the top's run (3 h on eight threads in run top-route-39b7737) and
# the only stage that scales with threads, so it gets fourteen of its own. Its result depends on the
# thread count, which is pinned here.
TOP_ROUTE_CORES ?= 14
TOP_ROUTE_CPUS  ?= 0-13
TOP_ORFS_ROUTE = taskset -c $(TOP_ROUTE_CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_CONFIG) NUM_CORES=$(TOP_ROUTE_CORES) DONT_USE_CELLS='$(TOP_DONT_USE)'

# Views of the tile that every stage reads
TOP_VIEWS := $(addprefix $(or $(TILE_VIEWS),build/flow/mxu_tile/views)/,mxu_tile.lef mxu_tile_slow.lib mxu_tile_fast.lib)

.PHONY: top-synth top-floorplan top-place top-cts top-route top-final

# Only the synthesis target may check ORFS's dependencies, as in the tile's flow: the stages below
# run ORFS's do- steps, each from the previous stage's database.
top-synth: platform
	$(TOP_ORFS) DONT_USE_CELLS='$(TOP_SYNTH_DONT_USE)' synth

# As in the tile's flow (mk/flow.mk), a stage from the floorplan on is redone when the content of
# its inputs changes, not their dates: each has a stamp of checksums that is rewritten only when a
# sum differs, and the stage's database depends on the stamp. config.mk is arranged by stage, so a
# stage counts it only up to the heading of the first section that it does not read. By dates alone,
# a commit to config.mk during run top-route-115ee1b started its floorplan again and its routed
# database was lost.
TOP_STAMPS := $(TOP_WORK)/stamps

define top_stamp
$(TOP_STAMPS)/$(1).sha1: $(2) tile-stamp-check
	@mkdir -p $$(@D)
	@{ sha1sum $(2) $(3); $(if $(4),sed '/^# $(4)/q',cat) $(TOP_CONFIG) | sha1sum; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

TOP_SDC_INPUTS := constraints/falun_mxu.func.sdc /opt/signoff/sdc.tcl
$(eval $(call top_stamp,2_floorplan,$(TOP_RESULTS)/1_synth.odb,$(TOP_VIEWS) \
  flow/falun_mxu/floorplan.tcl flow/falun_mxu/pdn.tcl flow/mxu_tile/scan_swap.tcl,PLACEMENT))
$(eval $(call top_stamp,3_place,$(TOP_RESULTS)/2_floorplan.odb,$(TOP_SDC_INPUTS) \
  flow/falun_mxu/pins.tcl flow/scan/scan_stitch.tcl flow/falun_mxu/port_registers.tcl \
  flow/falun_mxu/port_registers_release.tcl scripts/port_walk.tcl,CLOCK TREE))
$(eval $(call top_stamp,4_cts,$(TOP_RESULTS)/3_place.odb,$(TOP_SDC_INPUTS) \
  flow/falun_mxu/cts_pre.tcl flow/falun_mxu/cts_post.tcl,ROUTING))
$(eval $(call top_stamp,5_route,$(TOP_RESULTS)/4_cts.odb,,FINISHING))
$(eval $(call top_stamp,6_final,$(TOP_RESULTS)/5_route.odb,flow/falun_mxu/final_pre.tcl))

top-floorplan: top-synth $(TOP_RESULTS)/2_floorplan.odb

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_STAMPS)/2_floorplan.sha1
	$(TOP_ORFS) do-floorplan

top-place: top-floorplan $(TOP_RESULTS)/3_place.odb

$(TOP_RESULTS)/3_place.odb: $(TOP_STAMPS)/3_place.sha1
	$(TOP_ORFS) do-place

top-cts: top-place $(TOP_RESULTS)/4_cts.odb

$(TOP_RESULTS)/4_cts.odb: $(TOP_STAMPS)/4_cts.sha1
	$(TOP_ORFS) do-cts

# Global route, detailed route and filler; fill and the final report follow in top-final.
top-route: top-cts $(TOP_RESULTS)/5_route.odb

$(TOP_RESULTS)/5_route.odb: $(TOP_STAMPS)/5_route.sha1
	$(TOP_ORFS) do-grt
	$(TOP_ORFS_ROUTE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

top-final: top-route $(TOP_RESULTS)/6_final.gds

$(TOP_RESULTS)/6_final.gds: $(TOP_STAMPS)/6_final.sha1
	$(TOP_ORFS) do-finish
	$(TOP_ORFS) do-gds

# ROUTE PROBE
# Global routing and two passes of detailed routing on the placed top, or with TOP_PROBE_STAGE=4_cts
# on its clock tree (flow/falun_mxu/route_probe.tcl), with the violations summarised by type, layer
# and place. A diagnosis, not a flow stage: it starts from whatever database that stage left.
TOP_PROBE_STAGE ?= 3_place
TOP_PROBE_DIR   := $(TOP_WORK)/probe/$(TOP_PROBE_STAGE)

.PHONY: top-route-probe
top-route-probe:
	@[ -f $(TOP_RESULTS)/$(TOP_PROBE_STAGE).odb ] || { echo "top-route-probe: no $(TOP_RESULTS)/$(TOP_PROBE_STAGE).odb" >&2; exit 1; }
	$(TOP_ORFS) run RUN_SCRIPT=flow/falun_mxu/route_probe.tcl RUN_LOG_NAME_STEM=route_probe \
	  LOG_DIR=$(TOP_PROBE_DIR) TOP_PROBE_DIR=$(TOP_PROBE_DIR) TOP_PROBE_STAGE=$(TOP_PROBE_STAGE)
	python3 scripts/drc_summary.py $(TOP_PROBE_DIR)/drc_pass1.rpt --bin 20 | tee $(TOP_PROBE_DIR)/drc_summary.txt

# GLOBAL ROUTE TRIAL
# One global route of a stage's database (TOP_GRT_TRIAL_STAGE, 5_1_grt for the repaired one) at
# the layer adjustment TOP_GRT_ADJUSTMENT (flow/falun_mxu/grt_trial.tcl): estimated slack and the
# nets sent round crowded regions. A diagnosis, as the route probe; it writes no database.
TOP_GRT_TRIAL_STAGE ?= 4_cts
TOP_GRT_TRIAL_DIR   := $(TOP_WORK)/grt_trial/$(TOP_GRT_TRIAL_STAGE)

.PHONY: top-grt-trial
top-grt-trial:
	@[ -f $(TOP_RESULTS)/$(TOP_GRT_TRIAL_STAGE).odb ] || { echo "top-grt-trial: no $(TOP_RESULTS)/$(TOP_GRT_TRIAL_STAGE).odb" >&2; exit 1; }
	$(TOP_ORFS) run RUN_SCRIPT=flow/falun_mxu/grt_trial.tcl \
	  RUN_LOG_NAME_STEM=grt_trial_$(TOP_GRT_ADJUSTMENT)$(if $(TOP_GRT_TRIAL_SPINE),_spine) LOG_DIR=$(TOP_GRT_TRIAL_DIR) \
	  TOP_GRT_TRIAL_ODB=$(TOP_GRT_TRIAL_STAGE).odb TOP_GRT_ADJUSTMENT=$(TOP_GRT_ADJUSTMENT) \
	  TOP_GRT_TRIAL_SPINE='$(TOP_GRT_TRIAL_SPINE)'

# TIMING ECO
# Setup and hold repair on the routed and extracted top by threshold voltage alone
# (flow/falun_mxu/eco.tcl), as the eco variant of the flow, whose final report and GDS then follow
# from the flow's own steps. No cell moves and no wire changes, so nothing is routed again.
TOP_ECO_RESULTS := $(TOP_WORK)/results/asap7/falun_mxu/eco

.PHONY: top-eco
top-eco: $(TOP_ECO_RESULTS)/6_final.gds

# The ECO passes are redone when the content of their inputs changes, as the stages are.
$(eval $(call top_stamp,eco,$(TOP_RESULTS)/6_final.odb,$(TOP_RESULTS)/6_final.spef flow/falun_mxu/eco.tcl \
  flow/falun_mxu/eco_common.tcl))
$(eval $(call top_stamp,eco_final,$(TOP_ECO_RESULTS)/6_1_fill.odb,flow/falun_mxu/final_pre.tcl))

$(TOP_ECO_RESULTS)/6_1_fill.odb: $(TOP_STAMPS)/eco.sha1
	mkdir -p $(TOP_ECO_RESULTS)
	cp $(TOP_RESULTS)/6_final.odb $(TOP_ECO_RESULTS)/6_eco_in.odb
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_ECO_RESULTS)/6_eco_in.sdc
	cp $(TOP_RESULTS)/6_final.spef $(TOP_ECO_RESULTS)/6_eco_in.spef
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_synth.sdc $(TOP_ECO_RESULTS)/
	$(TOP_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=flow/falun_mxu/eco.tcl RUN_LOG_NAME_STEM=6_eco

$(TOP_ECO_RESULTS)/6_final.gds: $(TOP_STAMPS)/eco_final.sha1
	$(TOP_ORFS) FLOW_VARIANT=eco do-6_report
	$(TOP_ORFS) FLOW_VARIANT=eco do-gds

# ROUTING ECO
# Hold buffers and slew repair on the eco variant, with only the changed cells placed and their
# nets routed again (flow/falun_mxu/eco_route.tcl), as the ecor variant.
TOP_ECOR_RESULTS := $(TOP_WORK)/results/asap7/falun_mxu/ecor
# The first routing ECO also balances the port leaves on the extracted parasitics
# (eco_balance.tcl), as the ecob pass does. On run top-route-365d3ee the routed port registers read
# up to 163 ps apart in the worst setup path after the threshold-voltage ECO (fill_valid to
# u_fill.restart_lost[1], -31.1 ps), and every routing ECO routes every signal net again (design
# review row 30), so the balance goes into the first one.
TOP_ECOR_BALANCE ?= 1

.PHONY: top-eco-route
top-eco-route: $(TOP_ECOR_RESULTS)/6_final.gds

$(eval $(call top_stamp,ecor,$(TOP_ECO_RESULTS)/6_final.gds,$(TOP_ECO_RESULTS)/6_final.odb $(TOP_ECO_RESULTS)/6_final.spef \
  flow/falun_mxu/eco_route.tcl flow/falun_mxu/eco_route_detail.tcl flow/falun_mxu/grt_pre.tcl \
  flow/falun_mxu/eco_common.tcl flow/falun_mxu/eco_balance.tcl scripts/port_walk.tcl))
$(eval $(call top_stamp,ecor_final,$(TOP_ECOR_RESULTS)/6_1_fill.odb,flow/falun_mxu/final_pre.tcl))

# The router runs in sessions of its own after the edits, up to five (eco_route_detail.tcl): a
# session that stops on a pin without access leaves a stop marker, and the next one starts again
# from the edited database. As in the flow's detailed route, it gets the route's pinned fourteen
# threads, since a try from the fourth on routes every signal net again.
define eco_route_tries
	rm -f $(1)/$(2)_clear.txt $(1)/$(2)_stop.* $(1)/6_1_fill.odb
	for try in 1 2 3 4 5; do \
	  if $(TOP_ORFS_ROUTE) FLOW_VARIANT=$(2) ECO_ROUTE_STEM=$(2) ECO_ROUTE_TRY=$$try run \
	    RUN_SCRIPT=flow/falun_mxu/eco_route_detail.tcl RUN_LOG_NAME_STEM=6_$(2)_route$$try; then break; fi; \
	  [ -f $(1)/$(2)_stop.$$try ] || exit 1; \
	done; \
	[ -f $(1)/6_1_fill.odb ]
endef

$(TOP_ECOR_RESULTS)/6_1_fill.odb: $(TOP_STAMPS)/ecor.sha1
	mkdir -p $(TOP_ECOR_RESULTS)
	cp $(TOP_ECO_RESULTS)/6_final.odb $(TOP_ECOR_RESULTS)/6_ecor_in.odb
	cp $(TOP_ECO_RESULTS)/6_1_fill.sdc $(TOP_ECOR_RESULTS)/6_ecor_in.sdc
	cp $(TOP_ECO_RESULTS)/6_final.spef $(TOP_ECOR_RESULTS)/6_ecor_in.spef
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_synth.sdc $(TOP_ECOR_RESULTS)/
	$(TOP_ORFS) FLOW_VARIANT=ecor ECO_ROUTE_BALANCE=$(TOP_ECOR_BALANCE) run RUN_SCRIPT=flow/falun_mxu/eco_route.tcl \
	  RUN_LOG_NAME_STEM=6_ecor
	$(call eco_route_tries,$(TOP_ECOR_RESULTS),ecor)

$(TOP_ECOR_RESULTS)/6_final.gds: $(TOP_STAMPS)/ecor_final.sha1
	$(TOP_ORFS) FLOW_VARIANT=ecor do-6_report
	$(TOP_ORFS) FLOW_VARIANT=ecor do-gds

# The routing ECO's proof (eco_route_proof in eco_common.tcl) must stop on a moved cell, a net
# without its wire and a router violation, and pass on the routed ecor database as it is
# (flow/falun_mxu/eco_proof_selftest.tcl). It reads the ecor variant and changes nothing on disk.
.PHONY: top-eco-route-selftest
top-eco-route-selftest:
	@[ -f $(TOP_ECOR_RESULTS)/6_1_fill.odb ] || { echo "top-eco-route-selftest: no $(TOP_ECOR_RESULTS)/6_1_fill.odb" >&2; exit 1; }
	mkdir -p $(CHECK_SELFTEST)
	$(TOP_ORFS) FLOW_VARIANT=ecor ECO_PROOF_CASE=none run RUN_SCRIPT=flow/falun_mxu/eco_proof_selftest.tcl \
	  RUN_LOG_NAME_STEM=eco_proof_none LOG_DIR=$(abspath $(CHECK_SELFTEST)) > $(CHECK_SELFTEST)/eco_proof_none.out 2>&1 \
	  && grep -q 'the proof passed on case none' $(CHECK_SELFTEST)/eco_proof_none.out \
	  || { echo "eco_proof_none: the proof did not pass on the routed database"; exit 1; }
	@echo "eco_proof_none: passes on the routed database"
	$(call check_must_fail,$(TOP_ORFS) FLOW_VARIANT=ecor ECO_PROOF_CASE=moved run RUN_SCRIPT=flow/falun_mxu/eco_proof_selftest.tcl \
	  RUN_LOG_NAME_STEM=eco_proof_moved LOG_DIR=$(abspath $(CHECK_SELFTEST)),eco_proof_moved,FLW-0982)
	$(call check_must_fail,$(TOP_ORFS) FLOW_VARIANT=ecor ECO_PROOF_CASE=unrouted run RUN_SCRIPT=flow/falun_mxu/eco_proof_selftest.tcl \
	  RUN_LOG_NAME_STEM=eco_proof_unrouted LOG_DIR=$(abspath $(CHECK_SELFTEST)),eco_proof_unrouted,FLW-0984)
	$(call check_must_fail,$(TOP_ORFS) FLOW_VARIANT=ecor ECO_PROOF_CASE=violations run RUN_SCRIPT=flow/falun_mxu/eco_proof_selftest.tcl \
	  RUN_LOG_NAME_STEM=eco_proof_violations LOG_DIR=$(abspath $(CHECK_SELFTEST)),eco_proof_violations,FLW-0983)

# LAST THRESHOLD-VOLTAGE ECO
# The routing ECO's buffers slow some setup paths again, so the threshold-voltage ECO
# (flow/falun_mxu/eco.tcl) runs once more on its extracted result, as the ecof variant: the top's
# final layout. Its margin is 15 ps: at the flow's 0 it met setup in the flow's report (+3.56 ps) and
# sign-off read -6.5 ps on 6 endpoints from the drain_ready port (run top-route-ce637ad), as it read
# -9.4 ps on fill ports after the first pass of run top-route-684904d; sign-off's port budgets and
# derates differ from the flow's by about that much on port paths.
TOP_ECOF_RESULTS := $(TOP_WORK)/results/asap7/falun_mxu/ecof
TOP_ECOF_SETUP_MARGIN := 15
# At 15 ps without a guard one swap on the drain_ready port's path left hold at SS 1.3 ps short in
# sign-off; a guard of 10 ps kept nothing back there (the flow's hold slack on port paths reads
# about 10 ps above sign-off's), and one of 25 ps kept 2 cells RVT and hold where it was.
TOP_ECOF_HOLD_GUARD := 25
# The pass first takes the top's cells on the setup paths that flat timing, with the tiles' own
# netlists and parasitics, reads under 10 ps at SS in func (scripts/flat_eco_cells.tcl): the
# tiles' views read some paths into the tiles up to 35 ps better (ecof variant of run
# top-route-ce637ad, runs/top-flat-eco-ce637ad.rst). Setup at FF and in shift had over 250 ps in
# flat timing there, so only that session is read.
TOP_ECOF_FLAT_MARGIN := 10
TOP_ECOF_FLAT := $(TOP_ECOF_RESULTS)/flat

.PHONY: top-eco-final
top-eco-final: $(TOP_ECOF_RESULTS)/6_final.gds

$(eval $(call top_stamp,ecof_flat,$(TOP_ECOR_RESULTS)/6_final.gds,$(TOP_ECOR_RESULTS)/6_final.v \
  $(TOP_ECOR_RESULTS)/6_final.spef $(TILE_ECO_RESULTS)/6_final.v $(TILE_ECO_RESULTS)/6_final.spef \
  scripts/flat_eco_cells.tcl scripts/flat_load.tcl constraints/falun_mxu.func.sdc))
$(eval $(call top_stamp,ecof,$(TOP_ECOF_FLAT)/cells.txt,$(TOP_ECOR_RESULTS)/6_final.odb $(TOP_ECOR_RESULTS)/6_final.spef \
  flow/falun_mxu/eco.tcl flow/falun_mxu/eco_common.tcl))
$(eval $(call top_stamp,ecof_final,$(TOP_ECOF_RESULTS)/6_1_fill.odb,flow/falun_mxu/final_pre.tcl))

$(TOP_ECOF_FLAT)/cells.txt: $(TOP_STAMPS)/ecof_flat.sha1
	mkdir -p $(TOP_ECOF_FLAT)
	FLAT_MODE=func FLAT_CORNER=slow FLAT_SDC=constraints/falun_mxu.func.sdc FLAT_LIBS="$(call check_libs,SS)" \
	  FLAT_TOP_NETLIST=$(TOP_ECOR_RESULTS)/6_final.v FLAT_TOP_SPEF=$(TOP_ECOR_RESULTS)/6_final.spef \
	  FLAT_TILE_NETLIST=$(TILE_ECO_RESULTS)/6_final.v FLAT_TILE_SPEF=$(TILE_ECO_RESULTS)/6_final.spef \
	  FLAT_TILES="$(CHECK_TILES)" FLAT_OUT=$(TOP_ECOF_FLAT) FLAT_CLOCKS=propagated \
	  FLAT_ECO_CELLS=$@.new FLAT_ECO_MARGIN_PS=$(TOP_ECOF_FLAT_MARGIN) \
	  sta -no_init -no_splash -threads 4 -exit scripts/flat_eco_cells.tcl > $(TOP_ECOF_FLAT)/cells.log 2>&1 \
	  || { tail -5 $(TOP_ECOF_FLAT)/cells.log; exit 1; }
	grep '^flat_eco_cells' $(TOP_ECOF_FLAT)/cells.log
	mv $@.new $@

$(TOP_ECOF_RESULTS)/6_1_fill.odb: $(TOP_STAMPS)/ecof.sha1
	mkdir -p $(TOP_ECOF_RESULTS)
	cp $(TOP_ECOR_RESULTS)/6_final.odb $(TOP_ECOF_RESULTS)/6_eco_in.odb
	cp $(TOP_ECOR_RESULTS)/6_1_fill.sdc $(TOP_ECOF_RESULTS)/6_eco_in.sdc
	cp $(TOP_ECOR_RESULTS)/6_final.spef $(TOP_ECOF_RESULTS)/6_eco_in.spef
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_synth.sdc $(TOP_ECOF_RESULTS)/
	$(TOP_ORFS) FLOW_VARIANT=ecof TOP_ECO_SETUP_MARGIN=$(TOP_ECOF_SETUP_MARGIN) \
	  TOP_ECO_HOLD_GUARD=$(TOP_ECOF_HOLD_GUARD) TOP_ECO_CELLS=$(abspath $(TOP_ECOF_FLAT)/cells.txt) \
	  run RUN_SCRIPT=flow/falun_mxu/eco.tcl RUN_LOG_NAME_STEM=6_eco

$(TOP_ECOF_RESULTS)/6_final.gds: $(TOP_STAMPS)/ecof_final.sha1
	$(TOP_ORFS) FLOW_VARIANT=ecof do-6_report
	$(TOP_ORFS) FLOW_VARIANT=ecof do-gds

# BALANCE AND REPAIR ON THE FINAL LAYOUT
# The routing ECO above starts from the flow's own routed database, which the detailed router cannot
# take up again: on run top-route-2583fe0 a plain detailed_route on base 5_2_route.odb, base
# 6_final.odb or the eco variant, with no change at all, stopped at its first iteration with DRT-1231
# on u_drain.g_buffer[0].u_buffer.out_data[115]'s SE, so that pass routes every signal net again.
# The ecof variant, routed in the ECO session from its guides, passed that point. So a second routing
# ECO starts from it, as the ecob variant: the port leaves of the register tree are balanced on the
# extracted parasitics (flow/falun_mxu/eco_balance.tcl), then slew and hold are repaired as in the
# ecor variant and only the changed nets are routed. The threshold-voltage ECO then runs on its
# result as in the ecof variant, as the ecobf variant: the top's final layout.
TOP_ECOB_RESULTS := $(TOP_WORK)/results/asap7/falun_mxu/ecob
TOP_ECOBF_RESULTS := $(TOP_WORK)/results/asap7/falun_mxu/ecobf
TOP_ECOBF_FLAT := $(TOP_ECOBF_RESULTS)/flat

.PHONY: top-eco-balance top-eco-balance-final
top-eco-balance: $(TOP_ECOB_RESULTS)/6_final.gds
top-eco-balance-final: $(TOP_ECOBF_RESULTS)/6_final.gds

$(eval $(call top_stamp,ecob,$(TOP_ECOF_RESULTS)/6_final.gds,$(TOP_ECOF_RESULTS)/6_final.odb $(TOP_ECOF_RESULTS)/6_final.spef \
  flow/falun_mxu/eco_route.tcl flow/falun_mxu/eco_route_detail.tcl flow/falun_mxu/eco_balance.tcl \
  scripts/port_walk.tcl flow/falun_mxu/grt_pre.tcl flow/falun_mxu/eco_common.tcl))
$(eval $(call top_stamp,ecob_final,$(TOP_ECOB_RESULTS)/6_1_fill.odb,flow/falun_mxu/final_pre.tcl))

$(TOP_ECOB_RESULTS)/6_1_fill.odb: $(TOP_STAMPS)/ecob.sha1
	mkdir -p $(TOP_ECOB_RESULTS)
	cp $(TOP_ECOF_RESULTS)/6_final.odb $(TOP_ECOB_RESULTS)/6_ecob_in.odb
	cp $(TOP_ECOF_RESULTS)/6_1_fill.sdc $(TOP_ECOB_RESULTS)/6_ecob_in.sdc
	cp $(TOP_ECOF_RESULTS)/6_final.spef $(TOP_ECOB_RESULTS)/6_ecob_in.spef
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_synth.sdc $(TOP_ECOB_RESULTS)/
	$(TOP_ORFS) FLOW_VARIANT=ecob ECO_ROUTE_STEM=ecob ECO_ROUTE_BALANCE=1 ECO_ROUTE_PASS=2 run RUN_SCRIPT=flow/falun_mxu/eco_route.tcl \
	  RUN_LOG_NAME_STEM=6_ecob
	$(call eco_route_tries,$(TOP_ECOB_RESULTS),ecob)

$(TOP_ECOB_RESULTS)/6_final.gds: $(TOP_STAMPS)/ecob_final.sha1
	$(TOP_ORFS) FLOW_VARIANT=ecob do-6_report
	$(TOP_ORFS) FLOW_VARIANT=ecob do-gds

$(eval $(call top_stamp,ecobf_flat,$(TOP_ECOB_RESULTS)/6_final.gds,$(TOP_ECOB_RESULTS)/6_final.v \
  $(TOP_ECOB_RESULTS)/6_final.spef $(TILE_ECO_RESULTS)/6_final.v $(TILE_ECO_RESULTS)/6_final.spef \
  scripts/flat_eco_cells.tcl scripts/flat_load.tcl constraints/falun_mxu.func.sdc))
$(eval $(call top_stamp,ecobf,$(TOP_ECOBF_FLAT)/cells.txt,$(TOP_ECOB_RESULTS)/6_final.odb $(TOP_ECOB_RESULTS)/6_final.spef \
  flow/falun_mxu/eco.tcl flow/falun_mxu/eco_common.tcl))
$(eval $(call top_stamp,ecobf_final,$(TOP_ECOBF_RESULTS)/6_1_fill.odb,flow/falun_mxu/final_pre.tcl))

$(TOP_ECOBF_FLAT)/cells.txt: $(TOP_STAMPS)/ecobf_flat.sha1
	mkdir -p $(TOP_ECOBF_FLAT)
	FLAT_MODE=func FLAT_CORNER=slow FLAT_SDC=constraints/falun_mxu.func.sdc FLAT_LIBS="$(call check_libs,SS)" \
	  FLAT_TOP_NETLIST=$(TOP_ECOB_RESULTS)/6_final.v FLAT_TOP_SPEF=$(TOP_ECOB_RESULTS)/6_final.spef \
	  FLAT_TILE_NETLIST=$(TILE_ECO_RESULTS)/6_final.v FLAT_TILE_SPEF=$(TILE_ECO_RESULTS)/6_final.spef \
	  FLAT_TILES="$(CHECK_TILES)" FLAT_OUT=$(TOP_ECOBF_FLAT) FLAT_CLOCKS=propagated \
	  FLAT_ECO_CELLS=$@.new FLAT_ECO_MARGIN_PS=$(TOP_ECOF_FLAT_MARGIN) \
	  sta -no_init -no_splash -threads 4 -exit scripts/flat_eco_cells.tcl > $(TOP_ECOBF_FLAT)/cells.log 2>&1 \
	  || { tail -5 $(TOP_ECOBF_FLAT)/cells.log; exit 1; }
	grep '^flat_eco_cells' $(TOP_ECOBF_FLAT)/cells.log
	mv $@.new $@

$(TOP_ECOBF_RESULTS)/6_1_fill.odb: $(TOP_STAMPS)/ecobf.sha1
	mkdir -p $(TOP_ECOBF_RESULTS)
	cp $(TOP_ECOB_RESULTS)/6_final.odb $(TOP_ECOBF_RESULTS)/6_eco_in.odb
	cp $(TOP_ECOB_RESULTS)/6_1_fill.sdc $(TOP_ECOBF_RESULTS)/6_eco_in.sdc
	cp $(TOP_ECOB_RESULTS)/6_final.spef $(TOP_ECOBF_RESULTS)/6_eco_in.spef
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_synth.sdc $(TOP_ECOBF_RESULTS)/
	$(TOP_ORFS) FLOW_VARIANT=ecobf TOP_ECO_SETUP_MARGIN=$(TOP_ECOF_SETUP_MARGIN) \
	  TOP_ECO_HOLD_GUARD=$(TOP_ECOF_HOLD_GUARD) TOP_ECO_CELLS=$(abspath $(TOP_ECOBF_FLAT)/cells.txt) \
	  run RUN_SCRIPT=flow/falun_mxu/eco.tcl RUN_LOG_NAME_STEM=6_eco

$(TOP_ECOBF_RESULTS)/6_final.gds: $(TOP_STAMPS)/ecobf_final.sha1
	$(TOP_ORFS) FLOW_VARIANT=ecobf do-6_report
	$(TOP_ORFS) FLOW_VARIANT=ecobf do-gds

# THIRD ROUTING ECO
# On run rebuild-15b99b6 the ecob pass split six clock pins after its hold repair, and one split
# (at u_drain.g_buffer[1].u_buffer.g_entry[0].row[128]) clocked its flop 39 ps later: sign-off read
# -8.6 ps of hold at FF into it on the ecobf variant, with setup at +6.17 ps. A third routing ECO
# on the ecobf variant, as the ecoc variant, runs eco_route.tcl as its third pass (clock pins split
# before the hold repair) without the port-leaf balance, and only the changed nets are routed.
# Sign-off's port-skew check on the ecobf variant failed one port register,
# u_fill.last_taken, clocked 75.5 ps before the port registers' mean at FF (62.8 ps at TT, against
# 62.5), so the pass puts one delay buffer ahead of its clock pin.
TOP_ECOC_RESULTS := $(TOP_WORK)/results/asap7/falun_mxu/ecoc
TOP_ECOC_CLOCK_DELAY := u_fill.last_taken*

.PHONY: top-eco-third
top-eco-third: $(TOP_ECOC_RESULTS)/6_final.gds

$(eval $(call top_stamp,ecoc,$(TOP_ECOBF_RESULTS)/6_final.gds,$(TOP_ECOBF_RESULTS)/6_final.odb $(TOP_ECOBF_RESULTS)/6_final.spef \
  flow/falun_mxu/eco_route.tcl flow/falun_mxu/eco_route_detail.tcl flow/falun_mxu/eco_balance.tcl \
  scripts/port_walk.tcl flow/falun_mxu/grt_pre.tcl flow/falun_mxu/eco_common.tcl))
$(eval $(call top_stamp,ecoc_final,$(TOP_ECOC_RESULTS)/6_1_fill.odb,flow/falun_mxu/final_pre.tcl))

$(TOP_ECOC_RESULTS)/6_1_fill.odb: $(TOP_STAMPS)/ecoc.sha1
	mkdir -p $(TOP_ECOC_RESULTS)
	cp $(TOP_ECOBF_RESULTS)/6_final.odb $(TOP_ECOC_RESULTS)/6_ecoc_in.odb
	cp $(TOP_ECOBF_RESULTS)/6_1_fill.sdc $(TOP_ECOC_RESULTS)/6_ecoc_in.sdc
	cp $(TOP_ECOBF_RESULTS)/6_final.spef $(TOP_ECOC_RESULTS)/6_ecoc_in.spef
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_synth.sdc $(TOP_ECOC_RESULTS)/
	$(TOP_ORFS) FLOW_VARIANT=ecoc ECO_ROUTE_STEM=ecoc ECO_ROUTE_BALANCE=0 ECO_ROUTE_PASS=3 \
	  ECO_ROUTE_CLOCK_DELAY='$(TOP_ECOC_CLOCK_DELAY)' run RUN_SCRIPT=flow/falun_mxu/eco_route.tcl \
	  RUN_LOG_NAME_STEM=6_ecoc
	$(call eco_route_tries,$(TOP_ECOC_RESULTS),ecoc)

$(TOP_ECOC_RESULTS)/6_final.gds: $(TOP_STAMPS)/ecoc_final.sha1
	$(TOP_ORFS) FLOW_VARIANT=ecoc do-6_report
	$(TOP_ORFS) FLOW_VARIANT=ecoc do-gds

# HOLD PASS
# On the ecoc variant of run rebuild-15b99b6 sign-off passed clocks and setup and missed hold by up to
# 6.1 ps at FF on 3 scan hops in u_drain.g_buffer[1], whose clocks that pass had moved. A fourth
# routing ECO on it, as the ecod variant, repairs hold alone (ECO_ROUTE_HOLD_ONLY) on the extracted
# wires, and is the top's final layout.
TOP_ECOD_RESULTS := $(TOP_WORK)/results/asap7/falun_mxu/ecod

.PHONY: top-eco-hold
top-eco-hold: $(TOP_ECOD_RESULTS)/6_final.gds

$(eval $(call top_stamp,ecod,$(TOP_ECOC_RESULTS)/6_final.gds,$(TOP_ECOC_RESULTS)/6_final.odb $(TOP_ECOC_RESULTS)/6_final.spef \
  flow/falun_mxu/eco_route.tcl flow/falun_mxu/eco_route_detail.tcl flow/falun_mxu/eco_balance.tcl \
  scripts/port_walk.tcl flow/falun_mxu/grt_pre.tcl flow/falun_mxu/eco_common.tcl))
$(eval $(call top_stamp,ecod_final,$(TOP_ECOD_RESULTS)/6_1_fill.odb,flow/falun_mxu/final_pre.tcl))

$(TOP_ECOD_RESULTS)/6_1_fill.odb: $(TOP_STAMPS)/ecod.sha1
	mkdir -p $(TOP_ECOD_RESULTS)
	cp $(TOP_ECOC_RESULTS)/6_final.odb $(TOP_ECOD_RESULTS)/6_ecod_in.odb
	cp $(TOP_ECOC_RESULTS)/6_1_fill.sdc $(TOP_ECOD_RESULTS)/6_ecod_in.sdc
	cp $(TOP_ECOC_RESULTS)/6_final.spef $(TOP_ECOD_RESULTS)/6_ecod_in.spef
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_synth.sdc $(TOP_ECOD_RESULTS)/
	$(TOP_ORFS) FLOW_VARIANT=ecod ECO_ROUTE_STEM=ecod ECO_ROUTE_BALANCE=0 ECO_ROUTE_PASS=4 ECO_ROUTE_HOLD_ONLY=1 \
	  run RUN_SCRIPT=flow/falun_mxu/eco_route.tcl RUN_LOG_NAME_STEM=6_ecod
	$(call eco_route_tries,$(TOP_ECOD_RESULTS),ecod)

$(TOP_ECOD_RESULTS)/6_final.gds: $(TOP_STAMPS)/ecod_final.sha1
	$(TOP_ORFS) FLOW_VARIANT=ecod do-6_report
	$(TOP_ORFS) FLOW_VARIANT=ecod do-gds

# TILE BOUNDARY
# Slew at every tile input and load on every tile output of a top database (TOP_BOUNDARY_STAGE),
# at SS, from its SPEF once routed, else from the global route or placement estimate
# (scripts/tile_boundary.tcl). The tile's port constraints and its views' limits are derived from
# these figures in the plan.
TOP_BOUNDARY_STAGE   ?= 6_final
TOP_BOUNDARY_RESULTS ?= $(TOP_RESULTS)
TOP_BOUNDARY_OUT     := $(TOP_WORK)/boundary

.PHONY: top-tile-boundary
top-tile-boundary:
	mkdir -p $(TOP_BOUNDARY_OUT)
	BOUNDARY_ODB=$(TOP_BOUNDARY_RESULTS)/$(TOP_BOUNDARY_STAGE).odb \
	  BOUNDARY_SPEF=$(if $(filter 6_final,$(TOP_BOUNDARY_STAGE)),$(TOP_BOUNDARY_RESULTS)/6_final.spef) \
	  BOUNDARY_LIBS="$(call check_libs,SS) $(CHECK_TILE_VIEWS)/mxu_tile_slow.lib" BOUNDARY_SDC=constraints/falun_mxu.func.sdc \
	  BOUNDARY_OUT=$(TOP_BOUNDARY_OUT)/$(TOP_BOUNDARY_STAGE).txt PLATFORM_DIR=$(CHECK_PLATFORM) SIGNOFF_MODE=func SIGNOFF_ROLE=slow \
	  $(CHECK_RUN) openroad -exit -no_init -no_splash -threads $(CHECK_THREADS) scripts/tile_boundary.tcl \
	  > $(TOP_BOUNDARY_OUT)/$(TOP_BOUNDARY_STAGE).log 2>&1; status=$$?; \
	  grep -E '^(input|output|tile_boundary)' $(TOP_BOUNDARY_OUT)/$(TOP_BOUNDARY_STAGE).log; exit $$status
