# ==============================================================
# Makefile
# Build targets of the saltarello_dnr block
# ==============================================================

FLOW_DIR := build/flow
THREADS  := 8
FILE_LIST ?= rtl/files.f
TOP      := saltarello_dnr

# Sign-off configurations of the two speed grades, which read one layout. The flow closes the faster one.
CONFIG      := signoff/$(TOP)_1250.toml
CONFIG_1125 := signoff/$(TOP).toml

# Functional period and port budgets of the 1.25 GHz grade in ps, read by constraints/func.sdc
export PERIOD_PS       := 800
export INPUT_DELAY_PS  := 400
export OUTPUT_DELAY_PS := 320
GRADE_VARS             := $(PERIOD_PS) $(INPUT_DELAY_PS) $(OUTPUT_DELAY_PS)

.PHONY: synth floorplan place eq eq-final eq-freeze early check-floorplan ci-flow ci model function clean-flow pin-places \
        lef-compare
.DELETE_ON_ERROR:

# --------------------------------------------------------------
# Stage keys
# --------------------------------------------------------------

# A stage is redone when the content of its inputs changes: its key is a hash of those files and of the key
# of the stage before it, and its stamp carries the key in its name.
key = $(shell (echo $(2); cat $(1) 2>/dev/null) | sha256sum | cut -c1-16)

RTL_FILES      := $(shell sed -e 's://.*$$::' -e '/^+/d' $(FILE_LIST) 2>/dev/null)
SYNTH_KEY      := $(call key,$(FILE_LIST) $(RTL_FILES) constraints/func.sdc tools/synth.tcl tools/make.mk,$(GRADE_VARS))
FLOORPLAN_KEY  := $(call key,flow/setup.tcl flow/floorplan.tcl flow/pdn.tcl flow/scan.tcl tools/make.mk,$(SYNTH_KEY))
PLACE_KEY      := $(call key,flow/place.tcl flow/slices.tcl constraints/func.sdc,$(FLOORPLAN_KEY))
EQ_KEY         := $(call key,tools/eq_job.py tools/make.mk,$(PLACE_KEY))

STAMPS         := $(FLOW_DIR)/stamps
SYNTH_DONE     := $(STAMPS)/synth.$(SYNTH_KEY)
FLOORPLAN_DONE := $(STAMPS)/floorplan.$(FLOORPLAN_KEY)
PLACE_DONE     := $(STAMPS)/place.$(PLACE_KEY)
EQ_DONE        := $(STAMPS)/eq.$(EQ_KEY)

include tools/make.mk

# --------------------------------------------------------------
# Flow through placement
# --------------------------------------------------------------

synth: $(SYNTH_DONE)
floorplan: $(FLOORPLAN_DONE)
place: $(PLACE_DONE)
eq: $(EQ_DONE)

$(SYNTH_DONE):
	@mkdir -p $(FLOW_DIR)/synth $(STAMPS)
	@rm -f $(STAMPS)/synth.*
	$(run_synth)
	@touch $@

$(FLOORPLAN_DONE): $(SYNTH_DONE)
	@rm -f $(STAMPS)/floorplan.*
	$(run_floorplan)
	@touch $@

$(PLACE_DONE): $(FLOORPLAN_DONE)
	@rm -f $(STAMPS)/place.*
	$(run_place)
	@touch $@

$(EQ_DONE): $(PLACE_DONE)
	@rm -f $(STAMPS)/eq.*
	$(call run_eq,$(FLOW_DIR)/place.v,eq)
	@touch $@

# --------------------------------------------------------------
# Checks
# --------------------------------------------------------------

# The routed netlist against the RTL, beside the sign-off rtl check, which compares the synthesized netlist.
EQ_FINAL_NETLIST ?= $(FLOW_DIR)/final.v

eq-final:
	$(call run_eq,$(EQ_FINAL_NETLIST),eq_final)

# The synthesized netlist against that of the RTL freeze, after RTL changes that keep the function.
eq-freeze: $(SYNTH_DONE)
	$(call run_eq_freeze,$(FLOW_DIR)/synth/synth.v)

early: $(PLACE_DONE)
	signoff run $(CONFIG) --early $(FLOW_DIR)/place.def --out build/signoff_early

check-floorplan: $(PLACE_DONE)
	python3 scripts/check_floorplan.py --def $(FLOW_DIR)/place.def --flow flow --chains 16
	python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad.def --flow flow --chains 16 --expect-fail
	python3 scripts/check_slices.py --sites $(FLOW_DIR)/slices.txt --def $(FLOW_DIR)/place.def
	python3 scripts/check_slices.py --sites tests/cases/slices_bad.txt --def tests/cases/floorplan_bad.def --expect-fail

# The place stage itself stops on an unconstrained endpoint, a constraint that names nothing, an illegal
# placement or a supply net that is not joined. The spare islands are placed and checked as well.
ci-flow: place spares eq early check-floorplan spares-check

# The test command of the repository. Every step runs, and the last line counts the steps that passed and failed.
CI_STEPS := model ci-flow scan-check reset4 utilization slvt slices-check checks-bad views-checks-bad bench-slot-rule

# The function checks (bench, coverage and mutants) take most of the time and run beside the other steps,
# whose flow is on its own cores. Their output follows at the end.
ci:
	@mkdir -p build; passed=0; failed=0; \
	$(MAKE) --no-print-directory function > build/ci_function.log 2>&1 & function_pid=$$!; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "== $$step FAILED"; fi; \
	done; \
	echo "== function"; \
	if wait $$function_pid; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	cat build/ci_function.log; \
	grep -q '^SIGNOFF' build/ci_function.log || echo "== function gave no verdict"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

model:
	python3 -m pytest -q -p no:cacheprovider tests/test_model.py

function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j 6 --out build/signoff_function

# The floorplan of release 1.2 (commit a7fcd75), built in a copy of that tree. Its signal pins give the pin
# places of release 1.x, which the floorplan keeps (flow/pins.txt), and its abstract is compared with that of
# the views.
RELEASE_1_2_COMMIT ?= a7fcd75
RELEASE_1_2_DIR    := build/release_1.2
RELEASE_1_2_DEF    := $(RELEASE_1_2_DIR)/build/flow/floorplan.def

$(RELEASE_1_2_DEF):
	rm -rf $(RELEASE_1_2_DIR) && mkdir -p $(RELEASE_1_2_DIR)
	git archive $(RELEASE_1_2_COMMIT) | tar -x -C $(RELEASE_1_2_DIR)
	$(MAKE) -C $(RELEASE_1_2_DIR) --no-print-directory floorplan THREADS=$(THREADS)

pin-places: $(RELEASE_1_2_DEF)
	python3 scripts/pin_places.py --def $(RELEASE_1_2_DEF) \
	    --source "the floorplan of release 1.2 (commit a7fcd75)" --out flow/pins.txt

# The floorplan of release 2.0 (commit e6deda1, tag v2.0), built the same way, whose abstract the views' is
# compared with. The abstract takes pins, supply straps and outline alone, which the floorplan fixes.
RELEASE_2_0_COMMIT ?= e6deda1
RELEASE_2_0_DIR    := build/release_2.0
RELEASE_2_0_DEF    := $(RELEASE_2_0_DIR)/build/flow/floorplan.def

$(RELEASE_2_0_DEF):
	rm -rf $(RELEASE_2_0_DIR) && mkdir -p $(RELEASE_2_0_DIR)
	git archive $(RELEASE_2_0_COMMIT) | tar -x -C $(RELEASE_2_0_DIR)
	$(MAKE) -C $(RELEASE_2_0_DIR) --no-print-directory floorplan THREADS=$(THREADS)

lef-compare: $(RELEASE_2_0_DEF)
	python3 scripts/abstract_lef.py --def $(RELEASE_2_0_DEF) --tech $(TECH_LEF) --source 'release 2.0' \
	    --out build/views/work/release_2.0.lef
	diff -I '^# Abstract written' build/views/work/release_2.0.lef build/views/$(TOP).lef \
	  && echo "lef-compare: the abstract equals that of release 2.0 but for its header line"

clean-flow:
	rm -rf $(FLOW_DIR)/synth $(FLOW_DIR)/eq $(STAMPS) $(FLOW_DIR)/*.odb $(FLOW_DIR)/*.def $(FLOW_DIR)/*.v

# --------------------------------------------------------------
# Simulation and own checks
# --------------------------------------------------------------

include tools/sim.mk tools/scan.mk tools/reset4.mk tools/layout.mk scripts/checks.mk
