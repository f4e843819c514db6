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
                test=reset_mid test=reset_idle test=config_switch test=textured test=malformed \
                test=chroma test=clear_error test=backpressure,seed=46,case=slot_reuse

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

# A run passes when it ends BENCH PASS with no BENCH FAIL, error or failed assertion. The runs together must take
# no longer than the bench time of design.json, because the gate-level and mutant checks repeat them many times.
BENCH_SECONDS ?= $(shell python3 -c "import json; print(json.load(open('design.json'))['bench']['seconds'])")

bench: $(BENCH_BIN)
	@mkdir -p $(BENCH_DIR)/logs; failed=0; total=0; \
	for run in $(BENCH_RUNS); do \
	  args="+$$(echo $$run | sed 's/,/ +/g')"; log=$(BENCH_DIR)/logs/$$run.log; \
	  start=$$(date +%s.%N); \
	  $(BENCH_BIN) $$args $(BENCH_ARGS) +period_ns=$(BENCH_PERIOD) > $$log 2>&1; rc=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if [ $$rc -eq 0 ] && grep -qx 'BENCH PASS' $$log && ! grep -qE 'BENCH FAIL|%Error|Assertion failed' $$log; \
	  then verdict=pass; else verdict=FAIL; failed=$$((failed + 1)); fi; \
	  printf '%-28s %-5s %6.2f s  %s\n' $$run $$verdict $$seconds "$$(grep '^FIGURE samples' $$log)"; \
	  total=$$(echo "$$total + $$seconds" | bc); \
	done; \
	echo "$$failed runs failed, $$total s together, limit $(BENCH_SECONDS) s"; test $$failed -eq 0 \
	  && { test -n "$(BENCH_SECONDS)" && echo "$$total <= $(BENCH_SECONDS)" | bc | grep -qx 1 \
	       || { echo "bench: FAIL, the runs take longer than $(BENCH_SECONDS) s together"; false; }; }

sim: $(BENCH_BIN)
	$(BENCH_BIN) +test=$(TEST) +seed=$(SEED) $(BENCH_ARGS) +period_ns=$(BENCH_PERIOD)

# ------------------------------------------------------------
# Slot rule, directed stall
# ------------------------------------------------------------

# The backpressure run of case slot_reuse, wrapped by tests/slot/slot_stall.sv, which holds the output of each tile
# until the tile two after it is ready to issue its first block. bench-slot-stall runs it on the RTL, and each seed
# must pass with the slot rule seen to bind. bench-slot-rule runs it on a copy of the sequencer without the rule, and
# each seed must end BENCH FAIL on a mismatched output beat, so a build error or a crash does not count as a catch.
SLOT_DIR       ?= build/bench_slot
SLOT_TOP       := slot_stall
SLOT_FILES     := tests/slot/slot_stall.sv
SLOT_SEEDS     ?= 1 2 3 46 100
SLOT_RUN       := +test=backpressure +case=slot_reuse +period_ns=$(BENCH_PERIOD)
SLOT_BIN       := $(SLOT_DIR)/rtl/obj/V$(SLOT_TOP)
SLOT_RULE_DIR  := $(SLOT_DIR)/slot_rule
SLOT_RULE_BIN  := $(SLOT_RULE_DIR)/obj/V$(SLOT_TOP)

# build folder, then the RTL file list
slot_build = mkdir -p $(1) && verilator --binary --timing -Wno-fatal -Werror-USERFATAL -j $(BENCH_JOBS) \
  --top-module $(SLOT_TOP) -Mdir $(1)/obj $(2) $(MODEL_FILES) $(BENCH_FILES) $(SLOT_FILES) > $(1)/build.log 2>&1 \
  || (tail -30 $(1)/build.log; exit 1)

$(SLOT_BIN): $(SLOT_FILES) $(BENCH_FILES) $(MODEL_FILES) $(RTL_SOURCES)
	$(call slot_build,$(SLOT_DIR)/rtl,$(RTL_LIST))

$(SLOT_RULE_DIR)/files.f: rtl/files.f rtl/dnr_sequencer.sv tests/cases/slot_rule.patch
	rm -rf $(SLOT_RULE_DIR) && mkdir -p $(SLOT_RULE_DIR)
	cp rtl/dnr_sequencer.sv $(SLOT_RULE_DIR)/
	patch -s -p2 -d $(SLOT_RULE_DIR) < tests/cases/slot_rule.patch
	sed 's#rtl/dnr_sequencer.sv#$(SLOT_RULE_DIR)/dnr_sequencer.sv#' rtl/files.f > $@

$(SLOT_RULE_BIN): $(SLOT_RULE_DIR)/files.f $(SLOT_FILES) $(BENCH_FILES) $(MODEL_FILES) $(RTL_SOURCES)
	$(call slot_build,$(SLOT_RULE_DIR),-f $(SLOT_RULE_DIR)/files.f)

.PHONY: bench-slot-stall bench-slot-rule

bench-slot-stall: $(SLOT_BIN)
	@mkdir -p $(SLOT_DIR)/logs; failed=0; \
	for seed in $(SLOT_SEEDS); do \
	  log=$(SLOT_DIR)/logs/rtl_seed$$seed.log; start=$$(date +%s.%N); \
	  $(SLOT_BIN) $(SLOT_RUN) +seed=$$seed > $$log 2>&1; rc=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  binds=$$(sed -n 's/^FIGURE slot_rule_binds //p' $$log); \
	  if [ $$rc -eq 0 ] && grep -qx 'BENCH PASS' $$log && ! grep -qE 'BENCH FAIL|%Error|Assertion failed' $$log \
	     && [ "$${binds:-0}" -gt 0 ]; \
	  then verdict=pass; else verdict=FAIL; failed=$$((failed + 1)); fi; \
	  printf 'seed %-4s %-5s %6.2f s  binds %s\n' $$seed $$verdict $$seconds "$${binds:-none}"; \
	done; \
	echo "bench-slot-stall: $$failed seeds failed"; test $$failed -eq 0

# The seed 46 run without the directed stall is printed as well, but its verdict does not count.
bench-slot-rule: $(SLOT_RULE_BIN)
	@mkdir -p $(SLOT_RULE_DIR)/logs; missed=0; \
	for seed in $(SLOT_SEEDS); do \
	  log=$(SLOT_RULE_DIR)/logs/seed$$seed.log; start=$$(date +%s.%N); \
	  $(SLOT_RULE_BIN) $(SLOT_RUN) +seed=$$seed > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if grep -qx 'BENCH FAIL' $$log && grep -q '^ERROR.*: got ' $$log; \
	  then verdict=caught; else verdict=MISSED; missed=$$((missed + 1)); fi; \
	  first=$$(sed -n 's/^ERROR at [0-9.]* ns, \(cycle [0-9]*\): case [a-z_]*, \(tile [0-9]*, row [0-9]*\).*/\1, \2/p' $$log \
	    | head -1); \
	  printf 'seed %-4s %-6s %6.2f s  %s errors, first at %s\n' $$seed $$verdict $$seconds \
	    "$$(sed -n 's/^errors //p' $$log)" "$${first:-none}"; \
	done; \
	log=$(SLOT_RULE_DIR)/logs/seed46_random.log; \
	$(SLOT_RULE_BIN) $(SLOT_RUN) +seed=46 +directed_stall=0 > $$log 2>&1; \
	if grep -qx 'BENCH FAIL' $$log && grep -q '^ERROR.*: got ' $$log; then verdict=caught; else verdict=missed; fi; \
	echo "seed 46 without the directed stall: $$verdict"; \
	echo "bench-slot-rule: $$missed seeds missed"; test $$missed -eq 0

# ------------------------------------------------------------
# Short resets, swept across the workload
# ------------------------------------------------------------

# tests/reset/reset_sweep.sv drives the block on its own. Each trial streams the workload from a power-on reset,
# holds rst_n low at the port for 3, 4 or 5 edges at one phase and then plays case restart, whose beats must match.
# bench-reset-sweep runs every length in one run on the RTL and passes only on RESET SWEEP PASS with no failed
# assertion. bench-reset-sweep-bad runs it on a copy whose look-back assertions take the old form that ignores the
# reset window, one run for each length since the simulator stops at the first failed assertion, and each run must
# end on a failed assertion, so a build error or a crash does not count as a catch.
RESET_DIR      ?= build/bench_reset
RESET_TOP      := reset_sweep
RESET_FILES    := tests/reset/reset_sweep.sv
RESET_LENGTHS  ?= 3 4 5
RESET_BIN      := $(RESET_DIR)/rtl/obj/V$(RESET_TOP)
LOOKBACK_DIR   := $(RESET_DIR)/lookback
LOOKBACK_BIN   := $(LOOKBACK_DIR)/obj/V$(RESET_TOP)
LOOKBACK_RTL   := rtl/dnr_dct8_forward.sv rtl/dnr_dct8_inverse.sv rtl/dnr_dct_col.sv

# build folder, then the RTL file list
reset_build = mkdir -p $(1) && verilator --binary --timing -Wno-fatal -Werror-USERFATAL -j $(BENCH_JOBS) \
  --top-module $(RESET_TOP) -Mdir $(1)/obj $(2) $(MODEL_FILES) $(RESET_FILES) > $(1)/build.log 2>&1 \
  || (tail -30 $(1)/build.log; exit 1)

# the trial line ahead of the first failed assertion, then the assertion
reset_first_assertion = awk '/^trial /{trial = $$0} /Assertion failed/{print "  " trial; print "  " $$0; exit}' $(1)

$(RESET_BIN): $(RESET_FILES) $(MODEL_FILES) $(RTL_SOURCES)
	$(call reset_build,$(RESET_DIR)/rtl,$(RTL_LIST))

$(LOOKBACK_DIR)/files.f: rtl/files.f $(LOOKBACK_RTL) tests/cases/lookback_assertions.patch
	rm -rf $(LOOKBACK_DIR) && mkdir -p $(LOOKBACK_DIR)
	cp $(LOOKBACK_RTL) $(LOOKBACK_DIR)/
	patch -s -p2 -d $(LOOKBACK_DIR) < tests/cases/lookback_assertions.patch
	sed $(foreach file,$(LOOKBACK_RTL),-e 's#$(file)#$(LOOKBACK_DIR)/$(notdir $(file))#') rtl/files.f > $@

$(LOOKBACK_BIN): $(LOOKBACK_DIR)/files.f $(RESET_FILES) $(MODEL_FILES) $(RTL_SOURCES)
	$(call reset_build,$(LOOKBACK_DIR),-f $(LOOKBACK_DIR)/files.f)

.PHONY: bench-reset-sweep bench-reset-sweep-bad

bench-reset-sweep: $(RESET_BIN)
	@mkdir -p $(RESET_DIR)/logs; log=$(RESET_DIR)/logs/rtl.log; start=$$(date +%s.%N); \
	$(RESET_BIN) > $$log 2>&1; rc=$$?; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	grep -E '^LENGTH |^reset sweep: [0-9]' $$log; \
	if [ $$rc -eq 0 ] && grep -qx 'RESET SWEEP PASS' $$log \
	   && ! grep -qE 'RESET SWEEP FAIL|%Error|Assertion failed' $$log; \
	then verdict=pass; else verdict=FAIL; $(call reset_first_assertion,$$log); fi; \
	printf 'bench-reset-sweep: %s, %.2f s, log %s\n' $$verdict $$seconds $$log; test $$verdict = pass

bench-reset-sweep-bad: $(LOOKBACK_BIN)
	@mkdir -p $(LOOKBACK_DIR)/logs; missed=0; \
	for length in $(RESET_LENGTHS); do \
	  log=$(LOOKBACK_DIR)/logs/length$$length.log; start=$$(date +%s.%N); \
	  $(LOOKBACK_BIN) +length=$$length > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if grep -q 'Assertion failed' $$log && ! grep -qx 'RESET SWEEP PASS' $$log; \
	  then verdict=caught; else verdict=MISSED; missed=$$((missed + 1)); fi; \
	  printf 'length %s %-6s %6.2f s  %s trials started\n' $$length $$verdict $$seconds "$$(grep -c '^trial ' $$log)"; \
	  $(call reset_first_assertion,$$log); \
	done; \
	echo "bench-reset-sweep-bad: $$missed lengths missed"; test $$missed -eq 0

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
