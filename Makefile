# ==============================================================
# Makefile
# Build targets of the saltarello_dnr block
# ==============================================================

THREADS  := 8
FILE_LIST ?= rtl/files.f
TOP      := saltarello_dnr

# --------------------------------------------------------------
# Outlines
# --------------------------------------------------------------

# OUTLINE names the layout that a call builds: l, the L of the four-pipe SoC, signed off at both speed grades,
# or rect, the rectangle of the two-pipe derivative, at 1.25 GHz. Both are laid out from the one synthesized
# netlist, each in a folder of its own, with the outline's settings in flow/$(OUTLINE).
OUTLINE  ?= l
OUTLINES := l rect
ifeq ($(filter $(OUTLINE),$(OUTLINES)),)
$(error OUTLINE is $(OUTLINE), not one of $(OUTLINES))
endif
export FLOW_OUTLINE := flow/$(OUTLINE)

FLOW_DIR_l    := build/flow
FLOW_DIR_rect := build/flow_rect
FLOW_DIR      := $(FLOW_DIR_$(OUTLINE))

# Sign-off configurations: the two speed grades of the L read one layout, and the flow closes the faster one.
CONFIG_l    := signoff/$(TOP)_1250.toml
CONFIG_rect := signoff/$(TOP)_rect.toml
CONFIG      := $(CONFIG_$(OUTLINE))
CONFIG_1125 := signoff/$(TOP).toml

# Own checks, views and sign-off runs of each outline
CHECKS_DIR_l    := build/checks
CHECKS_DIR_rect := build/checks_rect
CHECKS_DIR      := $(CHECKS_DIR_$(OUTLINE))
VIEWS_DIR_l     := build/views
VIEWS_DIR_rect  := build/views_rect
SIGNOFF_DIR_l   := build/signoff/$(TOP)_1250
SIGNOFF_DIR_rect := build/signoff/$(TOP)_rect

# Functional period and port budgets of the 1.25 GHz grade in ps, read by constraints/func.sdc
export PERIOD_PS       := 800
export INPUT_DELAY_PS  := 400
export OUTPUT_DELAY_PS := 320
GRADE_VARS             := $(PERIOD_PS) $(INPUT_DELAY_PS) $(OUTPUT_DELAY_PS)

.PHONY: synth floorplan place eq eq-final eq-freeze early check-floorplan ci-flow ci-flow-rect ci model function clean-flow pin-places \
        pin-places-rect pin-regions lef-compare def-record def-compare def-compare-bad
.DELETE_ON_ERROR:

# --------------------------------------------------------------
# Stage keys
# --------------------------------------------------------------

# A stage is redone when the content of its inputs changes: its key is a hash of those files and of the key
# of the stage before it, and its stamp carries the key in its name.
key = $(shell (echo $(2); cat $(1) 2>/dev/null) | sha256sum | cut -c1-16)

RTL_FILES      := $(shell sed -e 's://.*$$::' -e '/^+/d' $(FILE_LIST) 2>/dev/null)
SYNTH_KEY      := $(call key,$(FILE_LIST) $(RTL_FILES) constraints/func.sdc tools/synth.tcl tools/make.mk,$(GRADE_VARS))
FLOORPLAN_KEY  := $(call key,flow/setup.tcl flow/floorplan.tcl flow/pdn.tcl flow/scan.tcl tools/make.mk \
                    $(FLOW_OUTLINE)/floorplan.tcl $(FLOW_OUTLINE)/pins.txt,$(SYNTH_KEY) $(OUTLINE))
PLACE_KEY      := $(call key,flow/place.tcl flow/slices.tcl $(FLOW_OUTLINE)/placement.tcl constraints/func.sdc,$(FLOORPLAN_KEY))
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

# The L's folder holds the synthesized netlist, and the rectangle's build takes a copy of it.
ifeq ($(OUTLINE),l)
$(SYNTH_DONE):
	@mkdir -p $(FLOW_DIR)/synth $(STAMPS)
	@rm -f $(STAMPS)/synth.*
	$(run_synth)
	@touch $@
else
$(SYNTH_DONE):
	@$(MAKE) --no-print-directory OUTLINE=l synth
	@mkdir -p $(STAMPS)
	@rm -f $(STAMPS)/synth.*
	rm -rf $(FLOW_DIR)/synth && cp -r $(FLOW_DIR_l)/synth $(FLOW_DIR)/synth
	@touch $@
endif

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
	signoff run $(CONFIG) --early $(FLOW_DIR)/place.def --out build/signoff_early$(if $(filter rect,$(OUTLINE)),_rect)

ifeq ($(OUTLINE),l)
check-floorplan: $(PLACE_DONE)
	python3 scripts/check_floorplan.py --def $(FLOW_DIR)/place.def --flow flow --chains 16
	python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad.def --flow flow --chains 16 --expect-fail
	python3 scripts/check_slices.py --sites $(FLOW_DIR)/slices.txt --def $(FLOW_DIR)/place.def
	python3 scripts/check_slices.py --sites tests/cases/slices_bad.txt --def tests/cases/floorplan_bad.def --expect-fail
else
# The rectangle's bad case must fail with each of the faults it was written with.
RECT_BAD_FAULTS := 'outline 210.00 x 140.00 um is not 204.93 x 136.62 um' 'die area 29400.0 um2 is over 28000 um2' \
                   'pin m_axis_tlast lies on the north edge' 'pin s_axis_tvalid is not on the west edge' \
                   'pin m_axis_tvalid is not on the south edge' 'macro u_blend/u_blend0/u_macro stands MX' \
                   'chains found: [0], not 16'

check-floorplan: $(PLACE_DONE)
	python3 scripts/check_floorplan.py --def $(FLOW_DIR)/place.def --floorplan-def $(FLOW_DIR)/floorplan.def \
	    --flow flow --outline rect --chains 16
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/check_floorplan.py --def tests/cases/floorplan_rect_bad.def --flow flow --outline rect --chains 16 \
	    --expect-fail > $(CHECKS_DIR)/floorplan_rect_bad.log || (cat $(CHECKS_DIR)/floorplan_rect_bad.log; exit 1)
	@cat $(CHECKS_DIR)/floorplan_rect_bad.log
	@for fault in $(RECT_BAD_FAULTS); do \
	  grep -qF "FAULT $$fault" $(CHECKS_DIR)/floorplan_rect_bad.log || { echo "missed: $$fault"; exit 1; }; \
	done
	python3 scripts/check_slices.py --sites $(FLOW_DIR)/slices.txt --def $(FLOW_DIR)/place.def
endif

# The place stage itself stops on an unconstrained endpoint, a constraint that names nothing, an illegal
# placement or a supply net that is not joined. The spare islands are placed and checked as well.
ci-flow: place spares eq early check-floorplan spares-check

# The rectangle's flow through placement, with its equivalence check, early sign-off and floorplan checks
ci-flow-rect:
	$(MAKE) --no-print-directory OUTLINE=rect ci-flow

# The test command of the repository. Every step runs, and the last line counts the steps that passed and failed.
# The unit proofs against release 2.0 (make unit-proofs, make unit-proofs-bad) take release 2.0's sources from the
# history and about twenty minutes, and are not steps here.
CI_STEPS := model ci-flow ci-flow-rect scan-check reset4 utilization slvt slices-check shift-timing checks-bad \
            views-checks-bad bench bench-slot-stall bench-slot-rule bench-reset-sweep bench-reset-sweep-bad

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
# places of release 1.x, which the floorplan keeps (flow/l/pins.txt), and its abstract is compared with that of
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
	    --source "the floorplan of release 1.2 (commit a7fcd75)" --out flow/l/pins.txt

# The rectangle's pins, placed once in the regions of its floorplan (inputs on the west edge below the window
# memories, the rest on the south edge west of the blend memories) and kept from then on in flow/rect/pins.txt.
PIN_REGIONS_DIR := build/pin_regions_rect

pin-places-rect:
	$(MAKE) --no-print-directory OUTLINE=rect pin-regions
	python3 scripts/pin_places.py --def $(PIN_REGIONS_DIR)/floorplan.def \
	    --source "the rectangle's floorplan with pins placed by region (make pin-places-rect)" --out flow/rect/pins.txt

pin-regions: $(SYNTH_DONE)
	rm -rf $(PIN_REGIONS_DIR) && mkdir -p $(PIN_REGIONS_DIR)
	$(call run_pin_regions,$(PIN_REGIONS_DIR))

# The floorplans of release 3.0 (commit d1aec5c, tag v3.0) in both outlines, built the same way, whose
# abstracts the views' are compared with. The abstract takes pins, supply straps and outline alone, which the
# floorplan fixes.
RELEASE_3_0_COMMIT ?= d1aec5c
RELEASE_3_0_DIR    := build/release_3.0
RELEASE_3_0_DEFS   := $(RELEASE_3_0_DIR)/build/flow/floorplan.def $(RELEASE_3_0_DIR)/build/flow_rect/floorplan.def

$(RELEASE_3_0_DEFS) &:
	rm -rf $(RELEASE_3_0_DIR) && mkdir -p $(RELEASE_3_0_DIR)
	git archive $(RELEASE_3_0_COMMIT) | tar -x -C $(RELEASE_3_0_DIR)
	$(MAKE) -C $(RELEASE_3_0_DIR) --no-print-directory floorplan OUTLINE=l THREADS=$(THREADS)
	$(MAKE) -C $(RELEASE_3_0_DIR) --no-print-directory floorplan OUTLINE=rect THREADS=$(THREADS)

lef-compare: $(RELEASE_3_0_DEFS)
	@mkdir -p build/views/work
	@rc=0; for outline in l rect; do \
	  case $$outline in l) flow=flow; views=$(VIEWS_DIR_l); name=L;; rect) flow=flow_rect; views=$(VIEWS_DIR_rect); name=rectangle;; esac; \
	  python3 scripts/abstract_lef.py --def $(RELEASE_3_0_DIR)/build/$$flow/floorplan.def --tech $(TECH_LEF) \
	      --source 'release 3.0' --out build/views/work/release_3.0_$$outline.lef || exit 1; \
	  if diff -I '^# Abstract written' build/views/work/release_3.0_$$outline.lef $$views/$(TOP).lef; \
	  then echo "lef-compare: the $$name's abstract equals that of release 3.0 but for its header line"; \
	  else echo "lef-compare: FAIL, the $$name's abstract differs from that of release 3.0"; rc=1; fi; \
	done; exit $$rc

# Each outline's final DEF of the release run is recorded by its SHA-256 in flow/OUTLINE/final_def.sha256, which
# make def-record writes from the layouts in build/. make signoff compares both final DEFs with the records, so
# that a second build must reproduce the released layouts.
DEF_COMPARE_l    ?= $(FLOW_DIR_l)/final.def
DEF_COMPARE_rect ?= $(FLOW_DIR_rect)/final.def

def-record:
	@for outline in l rect; do \
	  def=$$(case $$outline in l) echo $(DEF_COMPARE_l);; rect) echo $(DEF_COMPARE_rect);; esac); \
	  test -f $$def || { echo "def-record: $$def not found"; exit 1; }; \
	  name=$$(case $$outline in l) echo L;; rect) echo rectangle;; esac); \
	  (echo "# SHA-256 of the final DEF of the $$name, release 3.2, written by make def-record"; \
	    sha256sum < $$def | cut -d' ' -f1) > flow/$$outline/final_def.sha256; \
	  echo "def-record: flow/$$outline/final_def.sha256 $$(tail -1 flow/$$outline/final_def.sha256)"; \
	done

def-compare:
	@rc=0; for outline in l rect; do \
	  def=$$(case $$outline in l) echo $(DEF_COMPARE_l);; rect) echo $(DEF_COMPARE_rect);; esac); \
	  name=$$(case $$outline in l) echo L;; rect) echo rectangle;; esac); \
	  expected=$$(grep -v '^#' flow/$$outline/final_def.sha256); \
	  if [ -z "$$expected" ]; then echo "def-compare: FAIL, no record in flow/$$outline/final_def.sha256"; rc=1; continue; fi; \
	  if [ ! -f $$def ]; then echo "def-compare: FAIL, $$def not found"; rc=1; continue; fi; \
	  actual=$$(sha256sum < $$def | cut -d' ' -f1); \
	  if [ "$$actual" = "$$expected" ]; then echo "def-compare: $$def equals the recorded final DEF of the $$name ($$actual)"; \
	  else echo "def-compare: FAIL, $$def ($$actual) is not the recorded final DEF of the $$name ($$expected)"; rc=1; fi; \
	done; exit $$rc

# Another DEF must fail the comparison.
def-compare-bad:
	@mkdir -p build/checks
	@if $(MAKE) --no-print-directory def-compare DEF_COMPARE_l=tests/cases/floorplan_bad.def > build/checks/def_compare_bad.log 2>&1; \
	  then echo "def-compare-bad: another DEF passed"; exit 1; fi
	@grep '^def-compare: FAIL, tests/cases/floorplan_bad.def' build/checks/def_compare_bad.log

clean-flow:
	rm -rf $(FLOW_DIR)/synth $(FLOW_DIR)/eq $(STAMPS) $(FLOW_DIR)/*.odb $(FLOW_DIR)/*.def $(FLOW_DIR)/*.v

# --------------------------------------------------------------
# Simulation and own checks
# --------------------------------------------------------------

include tools/sim.mk tools/scan.mk tools/reset4.mk tools/layout.mk scripts/checks.mk tests/formal/formal.mk
