# ============================================================
# sim.mk
# Testbench builds and runs for Verilator and Poppy
# ============================================================

# Run from the repository root, alone (make -f tools/sim.mk bench) or included by another makefile.

# ------------------------------------------------------------
# Sources
# ------------------------------------------------------------

BENCH_DIR    ?= build/bench
BENCH_TOP    := saltarello_dnr_tb
BENCH_FILES  := tb/saltarello_dnr_tb.sv
MODEL_FILES  := $(wildcard tb/models/*.sv) rtl/macros/fakeregfile_128x64.sv
RTL_LIST     ?= -f rtl/files.f
RTL_SOURCES  ?= rtl/files.f $(shell cat rtl/files.f 2>/dev/null)
BENCH_JOBS   ?= 2
BENCH_PERIOD ?= 0.800
BENCH_ARGS   ?=

# one entry for each run, the plusargs joined by commas
BENCH_RUNS   ?= test=smoke test=workload test=backpressure,seed=1 test=backpressure,seed=2,case=config_switch test=edges \
                test=reset_mid test=reset_idle test=config_switch test=textured test=malformed test=chroma test=clear_error \
                test=backpressure,seed=46,case=slot_reuse

TEST         ?= smoke
SEED         ?= 1
POPPY_SEED   ?= 1

BENCH_BIN    := $(BENCH_DIR)/obj/V$(BENCH_TOP)

# ------------------------------------------------------------
# Verilator
# ------------------------------------------------------------

$(BENCH_BIN): $(BENCH_FILES) $(MODEL_FILES) $(RTL_SOURCES)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal -Werror-USERFATAL -j $(BENCH_JOBS) --top-module $(BENCH_TOP) \
	  -Mdir $(BENCH_DIR)/obj $(RTL_LIST) $(MODEL_FILES) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
	  || (tail -30 $(BENCH_DIR)/build.log; exit 1)

.PHONY: bench-build bench sim bench-4state sim-4state

bench-build: $(BENCH_BIN)

# A run passes when it ends BENCH PASS with no BENCH FAIL, error or failed assertion.
bench: $(BENCH_BIN)
	@mkdir -p $(BENCH_DIR)/logs; failed=0; \
	for run in $(BENCH_RUNS); do \
	  args="+$$(echo $$run | sed 's/,/ +/g')"; log=$(BENCH_DIR)/logs/$$run.log; \
	  start=$$(date +%s.%N); \
	  $(BENCH_BIN) $$args $(BENCH_ARGS) +period_ns=$(BENCH_PERIOD) > $$log 2>&1; rc=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if [ $$rc -eq 0 ] && grep -qx 'BENCH PASS' $$log && ! grep -qE 'BENCH FAIL|%Error|Assertion failed' $$log; \
	  then verdict=pass; else verdict=FAIL; failed=$$((failed + 1)); fi; \
	  printf '%-28s %-5s %6.2f s  %s\n' $$run $$verdict $$seconds "$$(grep '^FIGURE samples' $$log)"; \
	done; \
	echo "$$failed runs failed"; test $$failed -eq 0

sim: $(BENCH_BIN)
	$(BENCH_BIN) +test=$(TEST) +seed=$(SEED) $(BENCH_ARGS) +period_ns=$(BENCH_PERIOD)

# ------------------------------------------------------------
# Sequencer without the slot rule
# ------------------------------------------------------------

# The slot_reuse run on a copy of the sequencer whose first block of a tile no longer waits for its slot to be
# drained. The target passes only when that run ends BENCH FAIL on a mismatched output beat, so a build error or
# a crash does not count as a catch.
SLOT_RULE_DIR := $(BENCH_DIR)/slot_rule
SLOT_RULE_RUN := +test=backpressure +seed=46 +case=slot_reuse

.PHONY: bench-slot-rule

bench-slot-rule:
	rm -rf $(SLOT_RULE_DIR) && mkdir -p $(SLOT_RULE_DIR)
	cp rtl/dnr_sequencer.sv $(SLOT_RULE_DIR)/
	patch -s -p2 -d $(SLOT_RULE_DIR) < tests/cases/slot_rule.patch
	sed 's#rtl/dnr_sequencer.sv#$(SLOT_RULE_DIR)/dnr_sequencer.sv#' rtl/files.f > $(SLOT_RULE_DIR)/files.f
	$(MAKE) --no-print-directory -f tools/sim.mk bench-build BENCH_DIR=$(SLOT_RULE_DIR) BENCH_JOBS=$(BENCH_JOBS) \
	  RTL_LIST="-f $(SLOT_RULE_DIR)/files.f" RTL_SOURCES="$(SLOT_RULE_DIR)/files.f $(SLOT_RULE_DIR)/dnr_sequencer.sv"
	@$(SLOT_RULE_DIR)/obj/V$(BENCH_TOP) $(SLOT_RULE_RUN) +period_ns=$(BENCH_PERIOD) > $(SLOT_RULE_DIR)/run.log 2>&1; \
	  if grep -qx 'BENCH FAIL' $(SLOT_RULE_DIR)/run.log && grep -q '^ERROR.*: got ' $(SLOT_RULE_DIR)/run.log; then \
	    grep -m 1 '^ERROR' $(SLOT_RULE_DIR)/run.log; echo "bench-slot-rule: caught"; \
	  else tail -5 $(SLOT_RULE_DIR)/run.log; echo "bench-slot-rule: not caught"; exit 1; fi

# ------------------------------------------------------------
# Verilator, workload traced to VCD
# ------------------------------------------------------------

TRACE_DIR := $(BENCH_DIR)/trace
TRACE_BIN := $(TRACE_DIR)/obj/Vtrace_tb
TRACE_VCD ?= $(TRACE_DIR)/workload.vcd

$(TRACE_BIN): scripts/trace_tb.sv $(BENCH_FILES) $(MODEL_FILES) $(RTL_SOURCES)
	mkdir -p $(TRACE_DIR)
	verilator --binary --timing --trace -Wno-fatal -j $(BENCH_JOBS) --top-module trace_tb \
	  -Mdir $(TRACE_DIR)/obj $(RTL_LIST) $(MODEL_FILES) $(BENCH_FILES) scripts/trace_tb.sv \
	  > $(TRACE_DIR)/build.log 2>&1 || (tail -30 $(TRACE_DIR)/build.log; exit 1)

.PHONY: workload-trace

# The workload at 800 ps with the units of scripts/trace_tb.sv in a VCD
workload-trace: $(TRACE_BIN)
	$(TRACE_BIN) +test=workload +seed=1 +period_ns=$(BENCH_PERIOD) +vcd=$(TRACE_VCD) > $(TRACE_DIR)/workload.log 2>&1 \
	  && grep -qx 'BENCH PASS' $(TRACE_DIR)/workload.log || (tail -20 $(TRACE_DIR)/workload.log; exit 1)
	@grep '^FIGURE window' $(TRACE_DIR)/workload.log

# ------------------------------------------------------------
# Poppy, four-state
# ------------------------------------------------------------

POPPY_FLAGS := --top $(BENCH_TOP) --seed $(POPPY_SEED) --threads 1 --build-threads $(BENCH_JOBS) \
               --cache $(BENCH_DIR)/poppy

sim-4state:
	mkdir -p $(BENCH_DIR)/poppy
	poppy sim $(POPPY_FLAGS) $(RTL_LIST) $(MODEL_FILES) $(BENCH_FILES) \
	  +test=$(TEST) +seed=$(SEED) $(BENCH_ARGS) +period_ns=$(BENCH_PERIOD)

bench-4state:
	@mkdir -p $(BENCH_DIR)/poppy $(BENCH_DIR)/logs; failed=0; \
	for run in $(BENCH_RUNS); do \
	  args="+$$(echo $$run | sed 's/,/ +/g')"; log=$(BENCH_DIR)/logs/poppy_$$run.log; \
	  poppy sim $(POPPY_FLAGS) $(RTL_LIST) $(MODEL_FILES) $(BENCH_FILES) $$args $(BENCH_ARGS) \
	    +period_ns=$(BENCH_PERIOD) > $$log 2>&1; rc=$$?; \
	  if [ $$rc -eq 0 ] && grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; \
	  then verdict=pass; else verdict=FAIL; failed=$$((failed + 1)); fi; \
	  printf '%-28s %s\n' $$run $$verdict; \
	done; \
	echo "$$failed runs failed"; test $$failed -eq 0
