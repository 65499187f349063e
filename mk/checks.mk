# OWN CHECKS
# The project's checks beside the sign-off command, on the final databases of both levels. A trial
# on an earlier stage takes CHECK_STAGE=3_place (netlists and placement-estimated SPEF are then
# written under build/checks/input, and clocks are ideal for flat timing). CHECK_TILE_RESULTS and
# CHECK_TOP_RESULTS point at another build of the flow.

CHECK_DIR          ?= build/checks
CHECK_STAGE        ?= 6_final
# The routed tile's final layout is its eco variant (make tile-eco); earlier stages are the base's.
CHECK_TILE_RESULTS ?= build/flow/mxu_tile/results/asap7/mxu_tile/$(if $(filter 6_final,$(CHECK_STAGE)),eco,base)
CHECK_TOP_RESULTS  ?= build/flow/falun_mxu/results/asap7/falun_mxu/base
CHECK_TILE_VIEWS   ?= build/flow/mxu_tile/views
CHECK_CPUS         ?= 12-14
CHECK_THREADS      ?= 2
CHECK_RUN          := taskset -c $(CHECK_CPUS)

CHECK_PLATFORM := build/platform/asap7
CHECK_LIB_DIR  := $(CHECK_PLATFORM)/lib/NLDM
CHECK_SRAMS    := fakeram_256x64 fakeram7_128x64 fakeregfile_128x64
CHECK_TILES    := u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7
check_libs = $(sort $(wildcard $(CHECK_LIB_DIR)/asap7sc7p5t_*_RVT_$(1)_*.lib*) \
  $(wildcard $(CHECK_LIB_DIR)/asap7sc7p5t_*_LVT_$(1)_*.lib*)) $(CHECK_SRAMS:%=$(CHECK_LIB_DIR)/%.lib)
comma := ,

.PHONY: checks check-flat-timing check-scan check-scan-tile check-scan-top check-xcheck check-vt \
  check-floorplan-top check-skew check-skew-tile check-skew-top check-selftest check-selftest-flat

checks: check-xcheck check-vt check-floorplan-top check-scan check-flat-timing check-view-flat check-skew

# INPUTS
# The flow's final netlist and SPEF, or for an earlier stage the same written from its database.
ifeq ($(CHECK_STAGE),6_final)
TILE_CHECK_V    := $(CHECK_TILE_RESULTS)/6_final.v
TILE_CHECK_SPEF := $(CHECK_TILE_RESULTS)/6_final.spef
TOP_CHECK_V     := $(CHECK_TOP_RESULTS)/6_final.v
TOP_CHECK_SPEF  := $(CHECK_TOP_RESULTS)/6_final.spef
CHECK_CLOCKS    := propagated
else
TILE_CHECK_V    := $(CHECK_DIR)/input/mxu_tile.$(CHECK_STAGE).v
TILE_CHECK_SPEF := $(CHECK_DIR)/input/mxu_tile.$(CHECK_STAGE).spef
TOP_CHECK_V     := $(CHECK_DIR)/input/falun_mxu.$(CHECK_STAGE).v
TOP_CHECK_SPEF  := $(CHECK_DIR)/input/falun_mxu.$(CHECK_STAGE).spef
CHECK_CLOCKS    := $(if $(filter 4_% 5_%,$(CHECK_STAGE)),propagated,ideal)

$(TILE_CHECK_V) $(TILE_CHECK_SPEF) &: $(CHECK_TILE_RESULTS)/$(CHECK_STAGE).odb
	mkdir -p $(CHECK_DIR)/input
	CHECK_ODB=$< CHECK_NETLIST=$(TILE_CHECK_V) CHECK_SPEF=$(TILE_CHECK_SPEF) \
	  CHECK_LIBS="$(call check_libs,SS)" PLATFORM_DIR=$(CHECK_PLATFORM) \
	  $(CHECK_RUN) openroad -exit -no_init -no_splash -threads $(CHECK_THREADS) scripts/estimate_views.tcl \
	  > $(CHECK_DIR)/input/mxu_tile.$(CHECK_STAGE).log 2>&1 || { tail -5 $(CHECK_DIR)/input/mxu_tile.$(CHECK_STAGE).log; exit 1; }

$(TOP_CHECK_V) $(TOP_CHECK_SPEF) &: $(CHECK_TOP_RESULTS)/$(CHECK_STAGE).odb
	mkdir -p $(CHECK_DIR)/input
	CHECK_ODB=$< CHECK_NETLIST=$(TOP_CHECK_V) CHECK_SPEF=$(TOP_CHECK_SPEF) \
	  CHECK_LIBS="$(call check_libs,SS)" PLATFORM_DIR=$(CHECK_PLATFORM) \
	  $(CHECK_RUN) openroad -exit -no_init -no_splash -threads $(CHECK_THREADS) scripts/estimate_views.tcl \
	  > $(CHECK_DIR)/input/falun_mxu.$(CHECK_STAGE).log 2>&1 || { tail -5 $(CHECK_DIR)/input/falun_mxu.$(CHECK_STAGE).log; exit 1; }
endif

# FLAT TIMING
# One sta session for each mode and corner: the top's netlist with every tile's netlist, each
# tile's SPEF by instance path and the top's SPEF.
CHECK_FLAT_SESSIONS := func.slow func.fast shift.slow shift.fast

check-flat-timing:
	@failed=""; for session in $(CHECK_FLAT_SESSIONS); do \
	  $(MAKE) --no-print-directory check-flat-$$session || failed="$$failed $$session"; done; \
	cat $(CHECK_FLAT_SESSIONS:%=$(CHECK_DIR)/flat/%.summary) 2>/dev/null; \
	if [ -n "$$failed" ]; then echo "flat timing: failed in$$failed"; exit 1; fi

.PHONY: $(CHECK_FLAT_SESSIONS:%=check-flat-%)
$(CHECK_FLAT_SESSIONS:%=check-flat-%): check-flat-%: $(TOP_CHECK_V) $(TOP_CHECK_SPEF) $(TILE_CHECK_V) $(TILE_CHECK_SPEF)
	mkdir -p $(CHECK_DIR)/flat
	rm -f $(CHECK_DIR)/flat/$*.summary
	FLAT_MODE=$(basename $*) FLAT_CORNER=$(subst .,,$(suffix $*)) FLAT_SDC=constraints/falun_mxu.$(basename $*).sdc \
	  FLAT_LIBS="$(call check_libs,$(if $(filter %.slow,$*),SS,FF))" \
	  FLAT_TOP_NETLIST=$(TOP_CHECK_V) FLAT_TILE_NETLIST=$(TILE_CHECK_V) \
	  FLAT_TOP_SPEF=$(TOP_CHECK_SPEF) FLAT_TILE_SPEF=$(TILE_CHECK_SPEF) \
	  FLAT_TILES="$(CHECK_TILES)" FLAT_OUT=$(CHECK_DIR)/flat FLAT_CLOCKS=$(CHECK_CLOCKS) \
	  $(CHECK_RUN) sta -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/flat_timing.tcl \
	  > $(CHECK_DIR)/flat/$*.log 2>&1; status=$$?; \
	  grep -E '^(flat_timing|flat_electrical|FAIL)' $(CHECK_DIR)/flat/$*.log; \
	  if [ $$status -ne 0 ] || [ ! -s $(CHECK_DIR)/flat/$*.summary ]; then \
	    echo "flat timing $*: FAIL (see $(CHECK_DIR)/flat/$*.log)"; exit 1; fi

# VIEW AGAINST FLAT
# The slack at every tile pin with each tile as its Liberty view, as sign-off times the top, and
# with each tile flat, in func at SS and FF under the flat check's constraints. The check fails where
# a view reads more than CHECK_VIEW_FLAT_LIMIT ps more slack than the tile's own netlist.
CHECK_VIEW_FLAT_DIR      := $(CHECK_DIR)/view_flat
CHECK_VIEW_FLAT_LIMIT    ?= 5
CHECK_VIEW_FLAT_SESSIONS := views.slow views.fast flat.slow flat.fast

.PHONY: check-view-flat $(CHECK_VIEW_FLAT_SESSIONS:%=check-view-flat-%)
check-view-flat: $(CHECK_VIEW_FLAT_SESSIONS:%=check-view-flat-%)
	$(CHECK_RUN) python3 scripts/view_flat_compare.py --views $(CHECK_VIEW_FLAT_DIR)/views --flat $(CHECK_VIEW_FLAT_DIR)/flat \
	  --limit $(CHECK_VIEW_FLAT_LIMIT) --report $(CHECK_VIEW_FLAT_DIR)/view_flat.rpt

$(CHECK_VIEW_FLAT_SESSIONS:%=check-view-flat-%): check-view-flat-%: $(TOP_CHECK_V) $(TOP_CHECK_SPEF) $(TILE_CHECK_V) $(TILE_CHECK_SPEF)
	mkdir -p $(CHECK_VIEW_FLAT_DIR)/$(basename $*)
	rm -f $(CHECK_VIEW_FLAT_DIR)/$(basename $*)/func$(suffix $*).tile_pins
	FLAT_MODE=func FLAT_CORNER=$(subst .,,$(suffix $*)) FLAT_SDC=constraints/falun_mxu.func.sdc \
	  FLAT_LIBS="$(call check_libs,$(if $(filter %.slow,$*),SS,FF))" FLAT_TOP_NETLIST=$(TOP_CHECK_V) FLAT_TOP_SPEF=$(TOP_CHECK_SPEF) \
	  $(if $(filter views.%,$*),FLAT_TILE_VIEW=$(CHECK_TILE_VIEWS)/mxu_tile$(subst .,_,$(suffix $*)).lib,\
	  FLAT_TILE_NETLIST=$(TILE_CHECK_V) FLAT_TILE_SPEF=$(TILE_CHECK_SPEF)) \
	  FLAT_TILES="$(CHECK_TILES)" FLAT_OUT=$(CHECK_VIEW_FLAT_DIR)/$(basename $*) FLAT_CLOCKS=$(CHECK_CLOCKS) \
	  $(CHECK_RUN) sta -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/view_flat_slacks.tcl \
	  > $(CHECK_VIEW_FLAT_DIR)/$*.log 2>&1; status=$$?; \
	  grep -E '^(view_flat|flat_timing)' $(CHECK_VIEW_FLAT_DIR)/$*.log; \
	  if [ $$status -ne 0 ] || [ ! -s $(CHECK_VIEW_FLAT_DIR)/$(basename $*)/func$(suffix $*).tile_pins ]; then \
	    echo "view against flat $*: FAIL (see $(CHECK_VIEW_FLAT_DIR)/$*.log)"; exit 1; fi

# SCAN SHIFT
# Cell models come from the run-time platform's Liberty; the clock gates from tb/scan_icg_cells.sv.
CHECK_SCAN_DIR := $(CHECK_DIR)/scan
CHECK_SCAN_SIM := $(CHECK_SCAN_DIR)/cells.v tb/scan_icg_cells.sv $(CHECK_SRAMS:%=rtl/macros/%.sv)
CHECK_VERILATOR := verilator --binary --timing -j $(CHECK_THREADS) --build-jobs $(CHECK_THREADS) \
  --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --x-initial unique

$(CHECK_SCAN_DIR)/cells.v: $(call check_libs,SS)
	mkdir -p $(CHECK_SCAN_DIR)
	$(CHECK_RUN) yosys -q -p "$(foreach lib,$^,$(if $(findstring asap7sc7p5t_,$(lib)),read_liberty -ignore_miss_func -ignore_miss_dir $(lib);)) \
	  write_verilog -noattr $@"
	grep -q '^module SDFHx1_ASAP7_75t_R' $@ || { rm -f $@; exit 1; }

check-scan: check-scan-tile check-scan-top

check-scan-tile: $(CHECK_SCAN_DIR)/mxu_tile/obj/Vscan_shift_tile_tb
	$(CHECK_RUN) python3 scripts/scan_chains.py $(TILE_CHECK_V) --top mxu_tile --inputs scan_in --outputs scan_out \
	  --table $(CHECK_SCAN_DIR)/mxu_tile.chains
	$(CHECK_RUN) $< +chains=$(CHECK_SCAN_DIR)/mxu_tile.chains > $(CHECK_SCAN_DIR)/mxu_tile.log 2>&1; status=$$?; \
	  grep -v '^- ' $(CHECK_SCAN_DIR)/mxu_tile.log | tail -n 10; \
	  [ $$status -eq 0 ] && grep -q '^SCAN PASS' $(CHECK_SCAN_DIR)/mxu_tile.log

# The bench drives pclk from clk, so the shift alone cannot see a chain cross domains. The tracer
# names each chain's clock and fails a chain that has flops on two.
check-scan-top: $(CHECK_SCAN_DIR)/falun_mxu/obj/Vscan_shift_top_tb
	$(CHECK_RUN) python3 scripts/scan_chains.py $(TOP_CHECK_V) $(TILE_CHECK_V) --top falun_mxu \
	  --inputs scan_in,tile_scan_in --outputs scan_out,tile_scan_out --table $(CHECK_SCAN_DIR)/falun_mxu.chains \
	  > $(CHECK_SCAN_DIR)/falun_mxu.chains.log; status=$$?; \
	  grep -v '^tile_scan_out' $(CHECK_SCAN_DIR)/falun_mxu.chains.log; \
	  $(CHECK_RUN) $< +chains=$(CHECK_SCAN_DIR)/falun_mxu.chains > $(CHECK_SCAN_DIR)/falun_mxu.log 2>&1 || status=1; \
	  grep -v '^- ' $(CHECK_SCAN_DIR)/falun_mxu.log | grep -v ' 0 of .* bits wrong' | tail -n 12; \
	  [ $$status -eq 0 ] && grep -q '^SCAN PASS' $(CHECK_SCAN_DIR)/falun_mxu.log

$(CHECK_SCAN_DIR)/mxu_tile/obj/Vscan_shift_tile_tb: $(TILE_CHECK_V) $(CHECK_SCAN_SIM) tb/scan_shift_check.sv tb/scan_shift_tile_tb.sv
	mkdir -p $(CHECK_SCAN_DIR)/mxu_tile
	$(CHECK_RUN) $(CHECK_VERILATOR) --top-module scan_shift_tile_tb -Mdir $(@D) $(filter-out %.lib,$^) \
	  > $(CHECK_SCAN_DIR)/mxu_tile/build.log 2>&1 || { tail -20 $(CHECK_SCAN_DIR)/mxu_tile/build.log; exit 1; }

$(CHECK_SCAN_DIR)/falun_mxu/obj/Vscan_shift_top_tb: tb/scan_shift_top.vlt $(TOP_CHECK_V) $(TILE_CHECK_V) $(CHECK_SCAN_SIM) \
  tb/scan_shift_check.sv tb/scan_shift_top_tb.sv
	mkdir -p $(CHECK_SCAN_DIR)/falun_mxu
	$(CHECK_RUN) $(CHECK_VERILATOR) --hierarchical --top-module scan_shift_top_tb -Mdir $(@D) $^ \
	  > $(CHECK_SCAN_DIR)/falun_mxu/build.log 2>&1 || { tail -20 $(CHECK_SCAN_DIR)/falun_mxu/build.log; exit 1; }

# FOUR-STATE RESET CHECK
# Icarus, on the RTL of falun_mxu with its tiles and our SRAM models.
CHECK_XCHECK_DIR := $(CHECK_DIR)/xcheck
CHECK_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/falun_mxu.json'))['files']))")

$(CHECK_XCHECK_DIR)/xcheck.vvp: tb/xcheck_falun_mxu_tb.sv tb/icg_cell_model.sv $(wildcard rtl/*.sv rtl/macros/*.sv) designs/falun_mxu.json
	mkdir -p $(CHECK_XCHECK_DIR)
	$(CHECK_RUN) iverilog -g2012 -o $@ -s xcheck_falun_mxu_tb tb/xcheck_falun_mxu_tb.sv tb/icg_cell_model.sv \
	  $(wildcard rtl/macros/*.sv) $(CHECK_RTL) > $(CHECK_XCHECK_DIR)/build.log 2>&1 \
	  || { grep -v 'sorry: constant selects' $(CHECK_XCHECK_DIR)/build.log | tail -20; exit 1; }

check-xcheck: $(CHECK_XCHECK_DIR)/xcheck.vvp
	$(CHECK_RUN) vvp -n $< > $(CHECK_XCHECK_DIR)/xcheck.log 2>&1; status=$$?; \
	  tail -n 3 $(CHECK_XCHECK_DIR)/xcheck.log; \
	  [ $$status -eq 0 ] && grep -q '^XCHECK PASS' $(CHECK_XCHECK_DIR)/xcheck.log

# VT COUNT
# The tile alone, the top's own cells, and the top with its eight tiles.
check-vt: $(TILE_CHECK_V) $(TOP_CHECK_V)
	$(CHECK_RUN) python3 scripts/vt_count.py $(TILE_CHECK_V)
	$(CHECK_RUN) python3 scripts/vt_count.py $(TOP_CHECK_V)
	$(CHECK_RUN) python3 scripts/vt_count.py $(TOP_CHECK_V) $(TILE_CHECK_V)

# TOP FLOORPLAN
CHECK_TOP_ODB ?= $(CHECK_TOP_RESULTS)/$(CHECK_STAGE).odb
CHECK_TOP_DENSITY := $(shell awk '$$2 == "PLACE_DENSITY" {print $$4}' flow/falun_mxu/config.mk)

check-floorplan-top:
	mkdir -p $(CHECK_DIR)
	TOP_CHECK_ODB=$(CHECK_TOP_ODB) TOP_PLACE_DENSITY=$(CHECK_TOP_DENSITY) \
	  $(CHECK_RUN) openroad -exit -no_init -no_splash -threads $(CHECK_THREADS) scripts/check_floorplan_top.tcl \
	  > $(CHECK_DIR)/floorplan_top.log 2>&1; status=$$?; \
	  grep -E '^(tile|die|channel|spine|cells|FAIL|top floorplan)' $(CHECK_DIR)/floorplan_top.log; exit $$status

# PORT CLOCK SKEW
# From the clock tree on (4_cts.odb or later). The limit around the mean, 30 ps, is the project's
# own: the tile's port budgets (constraints/mxu_tile.func.sdc) allow 30 ps of skew between a spine
# register and a tile register. An earlier form of this comment called it sign-off's port-skew
# window for ASAP7 and said that the plan names it; the plan gives no figure, and sign-off's window
# is 5% of the period, 62.5 ps (its port_skew items). The tiles' registers may sit up to 140 ps from
# the spine's, the share that the plan's tile port budgets keep for the difference in clock arrival.
CHECK_SKEW_STAGE  ?= $(if $(filter 6_final,$(CHECK_STAGE)),6_final,4_cts)
CHECK_SKEW_LIMIT  := 30
CHECK_TILE_OFFSET := 140
CHECK_SKEW_SPEF    = $(if $(filter 6_final,$(CHECK_SKEW_STAGE)),$(1)/6_final.spef)

check-skew: check-skew-tile check-skew-top

check-skew-tile:
	mkdir -p $(CHECK_DIR)/skew
	SKEW_ODB=$(CHECK_TILE_RESULTS)/$(CHECK_SKEW_STAGE).odb SKEW_SPEF=$(call CHECK_SKEW_SPEF,$(CHECK_TILE_RESULTS)) \
	  SKEW_LIBS="$(call check_libs,SS)" SKEW_SDC=constraints/mxu_tile.func.sdc SIGNOFF_MODE=func SIGNOFF_ROLE=slow \
	  SKEW_LEVEL=mxu_tile SKEW_OUT=$(CHECK_DIR)/skew/mxu_tile.txt SKEW_LIMIT_PS=$(CHECK_SKEW_LIMIT) \
	  SKEW_EXCLUDE="test_mode scan_en scan_in* scan_out*" PLATFORM_DIR=$(CHECK_PLATFORM) \
	  $(CHECK_RUN) openroad -exit -no_init -no_splash -threads $(CHECK_THREADS) scripts/port_clock_skew.tcl \
	  > $(CHECK_DIR)/skew/mxu_tile.log 2>&1; status=$$?; \
	  grep -E '^(mxu_tile|FAIL|port clock)' $(CHECK_DIR)/skew/mxu_tile.log; exit $$status

check-skew-top: check-skew-tile
	SKEW_ODB=$(CHECK_TOP_RESULTS)/$(CHECK_SKEW_STAGE).odb SKEW_SPEF=$(call CHECK_SKEW_SPEF,$(CHECK_TOP_RESULTS)) \
	  SKEW_LIBS="$(call check_libs,SS) $(CHECK_TILE_VIEWS)/mxu_tile_slow.lib" SKEW_SDC=constraints/falun_mxu.func.sdc \
	  SKEW_LEVEL=falun_mxu SKEW_OUT=$(CHECK_DIR)/skew/falun_mxu.txt SKEW_LIMIT_PS=$(CHECK_SKEW_LIMIT) \
	  SKEW_EXCLUDE="rst_n presetn test_mode scan_en scan_in* scan_out* tile_scan_*" PLATFORM_DIR=$(CHECK_PLATFORM) \
	  SKEW_TILE_SUMMARY=$(CHECK_DIR)/skew/mxu_tile.txt SKEW_TILES="$(CHECK_TILES)" TILE_OFFSET_LIMIT_PS=$(CHECK_TILE_OFFSET) \
	  $(CHECK_RUN) openroad -exit -no_init -no_splash -threads $(CHECK_THREADS) scripts/port_clock_skew.tcl \
	  > $(CHECK_DIR)/skew/falun_mxu.log 2>&1; status=$$?; \
	  grep -E '^(falun_mxu|u_tile|FAIL|port clock)' $(CHECK_DIR)/skew/falun_mxu.log; exit $$status

# SELF-TEST
# Each check is fed a bad input and must fail on it with the message named here.
CHECK_SELFTEST := $(CHECK_DIR)/selftest

define check_must_fail
$(1) > $(CHECK_SELFTEST)/$(2).log 2>&1; status=$$?; \
if [ $$status -ne 0 ] && grep -q '$(3)' $(CHECK_SELFTEST)/$(2).log; then echo "$(2): fails on its bad input"; \
else echo "$(2): did not fail as expected (see $(CHECK_SELFTEST)/$(2).log)"; exit 1; fi
endef

check-selftest: $(CHECK_XCHECK_DIR)/xcheck.vvp $(CHECK_SCAN_DIR)/mxu_tile/obj/Vscan_shift_tile_tb $(TILE_CHECK_V) $(TOP_CHECK_V) \
  check-selftest-flat
	mkdir -p $(CHECK_SELFTEST)
	$(call check_must_fail,$(CHECK_RUN) vvp -n $< +skip_reset=rst_n,xcheck_no_reset,XCHECK FAIL)
	sed '0,/_ASAP7_75t_R /s//_ASAP7_75t_SL /' $(TILE_CHECK_V) > $(CHECK_SELFTEST)/slvt.v
	$(call check_must_fail,$(CHECK_RUN) python3 scripts/vt_count.py $(CHECK_SELFTEST)/slvt.v,vt_slvt_cell,FAIL: 1 SLVT cells)
	sed '0,/\.SI(/s//.SI_CUT(/' $(TILE_CHECK_V) > $(CHECK_SELFTEST)/cut_chain.v
	$(call check_must_fail,$(CHECK_RUN) python3 scripts/scan_chains.py $(CHECK_SELFTEST)/cut_chain.v --top mxu_tile \
	  --inputs scan_in --outputs scan_out --table $(CHECK_SELFTEST)/cut_chain.chains,scan_cut_chain,FAIL)
	sed '0,/\.SI(/s//.SI_CUT(/' $(TOP_CHECK_V) > $(CHECK_SELFTEST)/cut_top_chain.v
	$(call check_must_fail,$(CHECK_RUN) python3 scripts/scan_chains.py $(CHECK_SELFTEST)/cut_top_chain.v $(TILE_CHECK_V) \
	  --top falun_mxu --inputs scan_in$(comma)tile_scan_in --outputs scan_out$(comma)tile_scan_out \
	  --table $(CHECK_SELFTEST)/cut_top_chain.chains,scan_top_cut_chain,reaches no scan output)
	$(CHECK_RUN) python3 scripts/scan_chains.py $(TILE_CHECK_V) --top mxu_tile --inputs scan_in --outputs scan_out \
	  --table $(CHECK_SELFTEST)/good.chains > /dev/null
	python3 -c "import sys; [print(f'{i} {int(n, 16) + 1:04x} {p}') for i, n, p in (l.split() for l in sys.stdin)]" \
	  < $(CHECK_SELFTEST)/good.chains > $(CHECK_SELFTEST)/long.chains
	$(call check_must_fail,$(CHECK_RUN) $(CHECK_SCAN_DIR)/mxu_tile/obj/Vscan_shift_tile_tb +chains=$(CHECK_SELFTEST)/long.chains,scan_wrong_length,SCAN FAIL: 8 of 8 chains)
	printf 'read_db %s\nset tile [[ord::get_db_block] findInst u_tile4]\n$$tile setPlacementStatus PLACED\n$$tile setOrient R0\nwrite_db %s\n' \
	  $(CHECK_TOP_ODB) $(CHECK_SELFTEST)/rotated.odb > $(CHECK_SELFTEST)/rotate.tcl
	$(CHECK_RUN) openroad -exit -no_init -no_splash $(CHECK_SELFTEST)/rotate.tcl > $(CHECK_SELFTEST)/rotate.log 2>&1
	$(call check_must_fail,TOP_CHECK_ODB=$(CHECK_SELFTEST)/rotated.odb TOP_PLACE_DENSITY=$(CHECK_TOP_DENSITY) \
	  $(CHECK_RUN) openroad -exit -no_init -no_splash scripts/check_floorplan_top.tcl,floorplan_rotated_tile,u_tile4 is R0$(comma) not MX)
	$(call check_must_fail,SKEW_ODB=$(TILE_RESULTS)/3_place.odb SKEW_LIBS="$(call check_libs,SS)" \
	  SKEW_SDC=constraints/mxu_tile.func.sdc SIGNOFF_MODE=func SIGNOFF_ROLE=slow SKEW_LEVEL=mxu_tile \
	  SKEW_OUT=$(CHECK_SELFTEST)/skew.txt SKEW_LIMIT_PS=$(CHECK_SKEW_LIMIT) SKEW_EXCLUDE="test_mode scan_en scan_in* scan_out*" \
	  PLATFORM_DIR=$(CHECK_PLATFORM) $(CHECK_RUN) openroad -exit -no_init -no_splash scripts/port_clock_skew.tcl,skew_no_tree,from the mean)
	@if [ -s $(COVERAGE_DIR)/merged.dat ]; then \
	  sed -E "s/' [0-9]+$$/' 0/" $(COVERAGE_DIR)/merged.dat > $(CHECK_SELFTEST)/unreached.dat; \
	  $(call check_must_fail,$(CHECK_RUN) python3 scripts/coverage_report.py $(CHECK_SELFTEST)/unreached.dat \
	    --level falun_mxu=designs/falun_mxu.json --level mxu_tile=designs/mxu_tile.json,coverage_unreached,FAIL: falun_mxu is below); \
	else echo "coverage_unreached: no merged coverage; run make coverage first"; exit 1; fi

# Flat timing fails on a missing SPEF, on a tile SPEF read under the wrong instance path, here
# u_tile6's twice and u_tile7's never, which leaves one tile's nets bare, in shift on scan inputs
# left untimed, here with scan_en's case left on its port, which shuts every clock gate in OpenSTA,
# and on a slew over the limit on a net across a tile's edge, here with a limit of 20 ps on the
# whole design, so that the case still fails on a layout that meets the Liberty limits.
CHECK_FLAT_SELFTEST = FLAT_MODE=$(or $(2),func) FLAT_CORNER=slow FLAT_SDC=constraints/falun_mxu.$(or $(2),func).sdc \
  FLAT_LIBS="$(call check_libs,SS)" FLAT_TOP_NETLIST=$(TOP_CHECK_V) FLAT_TILE_NETLIST=$(TILE_CHECK_V) \
  FLAT_OUT=$(CHECK_SELFTEST)/flat FLAT_CLOCKS=$(CHECK_CLOCKS) $(1) \
  $(CHECK_RUN) sta -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/flat_timing.tcl

check-selftest-flat: $(TOP_CHECK_V) $(TOP_CHECK_SPEF) $(TILE_CHECK_V) $(TILE_CHECK_SPEF)
	mkdir -p $(CHECK_SELFTEST)
	$(call check_must_fail,$(call CHECK_FLAT_SELFTEST,FLAT_TOP_SPEF=$(CHECK_SELFTEST)/missing.spef \
	  FLAT_TILE_SPEF=$(TILE_CHECK_SPEF) FLAT_TILES="$(CHECK_TILES)"),flat_missing_spef,cannot read)
	$(call check_must_fail,$(call CHECK_FLAT_SELFTEST,FLAT_TOP_SPEF=$(TOP_CHECK_SPEF) FLAT_TILE_SPEF=$(TILE_CHECK_SPEF) \
	  FLAT_TILES="$(filter-out u_tile7,$(CHECK_TILES)) u_tile6"),flat_tile_spef_path,loaded drivers without parasitics$(comma) first u_tile7/)
	$(call check_must_fail,$(call CHECK_FLAT_SELFTEST,FLAT_TOP_SPEF=$(TOP_CHECK_SPEF) FLAT_TILE_SPEF=$(TILE_CHECK_SPEF) \
	  FLAT_TILES="$(CHECK_TILES)" FLAT_KEEP_PORT_CASE=1,shift),flat_shift_gates_shut,scan inputs not timed in shift)
	$(call check_must_fail,$(call CHECK_FLAT_SELFTEST,FLAT_TOP_SPEF=$(TOP_CHECK_SPEF) FLAT_TILE_SPEF=$(TILE_CHECK_SPEF) \
	  FLAT_TILES="$(CHECK_TILES)" FLAT_MAX_TRANSITION_PS=20),flat_boundary_slew,boundary pins over their slew limit$(comma) worst .* against 20.0)
