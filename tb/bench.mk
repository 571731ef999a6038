# TESTBENCH RUNS OUTSIDE SIGN-OFF
# The sign-off bench runs at the planned LANES = 4 and cannot set the parameter,
# so the LANES = 2 build and the long counter run are made here.
BENCH_JOBS ?= 2
BENCH_RTL = $(shell python3 -c "import json;print(' '.join(json.load(open('design.json'))['files']))")
BENCH_SOURCES = $(BENCH_RTL) tb/models/fakeregfile_128x64.sv tb/models/fakeram7_256x32.sv \
  tb/cells/icg_cells.sv tb/mukdahan_fdr_tb.sv
BENCH_DEPENDS = $(BENCH_SOURCES) tb/fdr_tb_pkg.sv tb/fdr_tb_tests.sv
BENCH_FLAGS = --binary --timing --timescale 1ns/1ps -j $(BENCH_JOBS) \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
  --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --top-module mukdahan_fdr_tb -Itb -o bench

LANES2_RUNS = "+test=workload +seed=1" "+test=stalls +seed=2" "+test=stalls +seed=3" "+test=core_reset +seed=4" \
  "+test=fabric_reset +seed=5" "+test=table_load +seed=6" "+test=overflow +seed=7" "+test=stall_drops +seed=8" \
  "+test=ahb +seed=9" "+test=vectors +seed=10" "+test=slow_core +seed=11 +clk_ns=4.3" \
  "+test=counter_carries +seed=12 +clk_ns=0.3"
CARRIES_RUNS = "+test=counter_carries +seed=12 +clk_ns=0.3 +drops"

.PHONY: bench-lanes2 bench-carries

# Each run passes when its log ends its verdicts with BENCH PASS
define bench_runs
	status=0; \
	for run in $(2); do \
	  log=$(1)/run.$$(echo "$$run" | tr -d '+' | tr ' =' ',_').log; \
	  start=$$(date +%s); \
	  $(1)/bench $$run +period_ns=0.888 > $$log 2>&1; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  [ "$$verdict" = "BENCH PASS" ] || status=1; \
	  echo "$$run: $${verdict:-no verdict} ($$(( $$(date +%s) - start )) s, $$log)"; \
	  grep -E '^FIGURE (reader|rotator)' $$log; \
	done; \
	exit $$status
endef

# LANES = 2 AGAINST THE MODEL'S LANES = 2 VECTORS
$(BUILD)/tb_lanes2/bench: $(BENCH_DEPENDS)
	mkdir -p $(BUILD)/tb_lanes2
	verilator $(BENCH_FLAGS) -DFDR_TB_LANES=2 --Mdir $(BUILD)/tb_lanes2 $(BENCH_SOURCES) \
	  > $(BUILD)/tb_lanes2/build.log 2>&1 || { grep -m 20 '%Error' $(BUILD)/tb_lanes2/build.log; exit 1; }

bench-lanes2: $(BUILD)/tb_lanes2/bench
	$(call bench_runs,$(BUILD)/tb_lanes2,$(LANES2_RUNS))

# OVERFLOW_BEATS PAST 2^24
# About 21 million core cycles, far beyond the sign-off bench's time budget
$(BUILD)/tb_carries/bench: $(BENCH_DEPENDS)
	mkdir -p $(BUILD)/tb_carries
	verilator $(BENCH_FLAGS) --Mdir $(BUILD)/tb_carries $(BENCH_SOURCES) \
	  > $(BUILD)/tb_carries/build.log 2>&1 || { grep -m 20 '%Error' $(BUILD)/tb_carries/build.log; exit 1; }

bench-carries: $(BUILD)/tb_carries/bench
	$(call bench_runs,$(BUILD)/tb_carries,$(CARRIES_RUNS))
