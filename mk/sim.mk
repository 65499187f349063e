# BENCH BUILD AND RUNS
# The bench's C++ is compiled at -O0. Verilator writes the testbench's coroutines as one 16 MB
# file, which gcc had not finished at -O1 after 45 minutes on this machine (at -Os, about an
# hour). At -O0 the build takes minutes and the runs about ten times longer than at -O1.
# The kit's clock-gate model is timing-annotated and does not build in Verilator,
# so our own runs use the behavioural one in tb/; signoff brings its own cell models.
SIM_DIR      ?= build/sim
SIM_THREADS  ?= 4
SIM_RTL      ?= $(wildcard rtl/macros/*.sv) $(filter-out rtl/falun_mxu.sv,$(wildcard rtl/*.sv)) rtl/falun_mxu.sv
SIM_CELLS    ?= tb/icg_cell_model.sv
SIM_BENCH    := tb/mxu_bench_pkg.sv tb/falun_mxu_tb.sv
SIM_TESTS    ?= workload fill short replay simultaneous weight wrap reset_clk reset_apb review faults rates stagger stagger_noreuse rate_weight_placement stagger_shuffled
SIM_SEED     ?= 1
SIM_BIN      := $(SIM_DIR)/obj/Vfalun_mxu_tb

.PHONY: sim sim-build model-test cases

sim-build: $(SIM_BIN)

$(SIM_BIN): $(SIM_RTL) $(SIM_CELLS) $(SIM_BENCH)
	mkdir -p $(SIM_DIR)
	verilator --binary --timing -j $(SIM_THREADS) --top-module falun_mxu_tb -MAKEFLAGS "OPT_FAST=-O0" \
	  --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --x-assign unique --x-initial unique \
	  -Mdir $(SIM_DIR)/obj $(SIM_CELLS) $(SIM_RTL) $(SIM_BENCH) > $(SIM_DIR)/build.log 2>&1 \
	  || (tail -40 $(SIM_DIR)/build.log; exit 1)

# Each run must end on BENCH PASS (the simulator's own closing lines start with '- ').
sim: $(SIM_BIN)
	@status=0; total_start=$$(date +%s.%N); \
	for test in $(SIM_TESTS); do \
	  start=$$(date +%s.%N); \
	  $(SIM_BIN) +verilator+quiet +verilator+rand+reset+2 +verilator+seed+$(SIM_SEED) +test=$$test +period_ns=1.25 \
	    > $(SIM_DIR)/$$test.log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if [ "$$(grep -v '^- ' $(SIM_DIR)/$$test.log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(SIM_DIR)/$$test.log; then \
	    printf "%-14s pass %6.2f s\n" $$test $$seconds; \
	  else \
	    printf "%-14s FAIL %6.2f s  (%s)\n" $$test $$seconds $(SIM_DIR)/$$test.log; status=1; \
	  fi; \
	  grep -h "^FIGURE" $(SIM_DIR)/$$test.log | sed 's/^/               /'; \
	done; \
	printf "all runs %.2f s\n" $$(echo "$$(date +%s.%N) - $$total_start" | bc); \
	exit $$status

model-test:
	cd model && python3 -m unittest -v test_mxu_model

cases:
	python3 model/gen_cases.py --out tests/cases
