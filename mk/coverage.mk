# COVERAGE
# Line and branch coverage of every bench run in Verilator, merged, for falun_mxu and for the tile's
# modules alone. Either level below COVERAGE_LIMIT percent fails.
COVERAGE_DIR   ?= build/checks/coverage
COVERAGE_LIMIT ?= 90
COVERAGE_CPUS  ?= 12-14
COVERAGE_BIN   := $(COVERAGE_DIR)/obj/Vfalun_mxu_tb
COVERAGE_TESTS  = $(SIM_TESTS)
COVERAGE_SOURCES := $(wildcard rtl/*.sv rtl/macros/*.sv) tb/icg_cell_model.sv tb/mxu_bench_pkg.sv tb/falun_mxu_tb.sv

.PHONY: coverage

$(COVERAGE_BIN): $(COVERAGE_SOURCES)
	mkdir -p $(COVERAGE_DIR)
	taskset -c $(COVERAGE_CPUS) verilator --binary --timing -j 2 --build-jobs 2 --top-module falun_mxu_tb \
	  --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style $(addprefix +define+,$(SIM_DEFINES)) \
	  --x-assign unique --x-initial unique --coverage-line -Mdir $(COVERAGE_DIR)/obj \
	  $(SIM_CELLS) $(SIM_RTL) $(SIM_BENCH) > $(COVERAGE_DIR)/build.log 2>&1 \
	  || { tail -40 $(COVERAGE_DIR)/build.log; exit 1; }

coverage: $(COVERAGE_BIN)
	rm -f $(COVERAGE_DIR)/runs/*.dat
	mkdir -p $(COVERAGE_DIR)/runs
	@status=0; for test in $(COVERAGE_TESTS); do \
	  taskset -c $(COVERAGE_CPUS) $(COVERAGE_BIN) +verilator+quiet +verilator+rand+reset+2 +verilator+seed+1 \
	    +verilator+coverage+file+$(COVERAGE_DIR)/runs/$$test.dat +test=$$test +period_ns=1.25 \
	    > $(COVERAGE_DIR)/runs/$$test.log 2>&1; \
	  if [ "$$(grep -v '^- ' $(COVERAGE_DIR)/runs/$$test.log | tail -n 1)" = "BENCH PASS" ] && \
	     ! grep -q "BENCH FAIL" $(COVERAGE_DIR)/runs/$$test.log && [ -s $(COVERAGE_DIR)/runs/$$test.dat ]; then \
	    echo "$$test: pass"; else echo "$$test: FAIL ($(COVERAGE_DIR)/runs/$$test.log)"; status=1; fi; \
	done; exit $$status
	verilator_coverage --write $(COVERAGE_DIR)/merged.dat $(COVERAGE_DIR)/runs/*.dat
	python3 scripts/coverage_report.py $(COVERAGE_DIR)/merged.dat --limit $(COVERAGE_LIMIT) \
	  --level falun_mxu=designs/falun_mxu.json --level mxu_tile=designs/mxu_tile.json \
	  --uncovered $(COVERAGE_DIR)/uncovered.txt
