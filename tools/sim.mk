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
                test=reset_mid test=reset_idle test=config_switch test=textured test=malformed test=chroma test=clear_error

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
