# ==============================================================
# eco.mk
# Release 1.2 change on the release 1.1 layout
# ==============================================================

# The frozen sources stay as they are, so that make rebuilds the layout of release 1.1 in build/flow. The change
# is applied to a copy: the patches below are applied in ECO_SRC, synthesis of the patched RTL runs in ECO_FLOW,
# and the change script writes the changed layout to ECO_LAYOUT.

ECO_NAME        := eco1
ECO_DIR         := build/$(ECO_NAME)
ECO_SRC         := $(ECO_DIR)/src
ECO_FLOW        := $(ECO_DIR)/flow
ECO_LAYOUT      := $(ECO_DIR)/layout
ECO_CHECKS      := $(ECO_DIR)/checks
ECO_CONFIG      := signoff/$(TOP)_$(ECO_NAME).toml
ECO_SIGNOFF_DIR := build/signoff/$(TOP)_$(ECO_NAME)
ECO_PATCHES     := eco/rtl.patch eco/model.patch eco/tb.patch eco/cases.patch eco/design.patch
ECO_SOURCES     := rtl model tb tests design.json

# Stage runs of the change
include tools/eco.mk

.PHONY: eco-copy eco-synth eco-layout eco-function eco-signoff eco-signoff-run eco-checks eco-spares-check \
        eco-spares-check-bad eco-scan-check eco-views eco-picture signoff views

# --------------------------------------------------------------
# Patched copy
# --------------------------------------------------------------

# Paths in the copy's file list and design file are made relative to the repository root, from which the
# sign-off and the simulator run.
eco-copy:
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r $(ECO_SOURCES) $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  patch -p1 -s -N -d $(ECO_SRC) < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	@! find $(ECO_SRC) -name '*.rej' -o -name '*.orig' | grep . || (echo "eco: rejected hunks"; false)
	@sed -i 's:^rtl/:$(ECO_SRC)/rtl/:' $(ECO_SRC)/rtl/files.f
	@sed -i -e 's:"\(rtl\|tb\|tests\|model\)/:"$(ECO_SRC)/\1/:g' \
	    -e 's:"\(+test=[^"]*\)":"\1 +cases=$(ECO_SRC)/tests/cases":' $(ECO_SRC)/design.json
	@echo "eco: $(words $(ECO_PATCHES)) patches applied in $(ECO_SRC)"

eco-synth: eco-copy
	$(MAKE) --no-print-directory synth FLOW_DIR=$(ECO_FLOW) FILE_LIST=$(ECO_SRC)/rtl/files.f

eco-layout: $(ECO_LAYOUT_DONE)

# Bench, lock and design checks of the change, for CI
eco-function: eco-copy
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants -j 6 --out build/signoff_eco_function

# --------------------------------------------------------------
# Sign-off of the change
# --------------------------------------------------------------

eco-signoff-run: eco-synth eco-layout
	signoff run $(ECO_CONFIG) -j 4 $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF_DIR) > $(ECO_DIR)/signoff.log 2>&1; \
	  echo $$? > $(ECO_DIR)/signoff.rc; tail -40 $(ECO_DIR)/signoff.log

# The project's own checks on the changed layout, with the patched RTL where they read RTL
ECO_CHECK_VARS = FLOW_DIR=$(ECO_LAYOUT) CHECKS_DIR=$(ECO_CHECKS) LAYOUT=$(ECO_LAYOUT)/final.def \
                 SLICE_SITES=build/flow/slices.txt SCAN_NETLIST=$(ECO_LAYOUT)/final.v \
                 RESET4_FILES=$(ECO_SRC)/rtl/files.f RESET4_CASE=$(ECO_SRC)/tests/cases/restart

eco-checks: eco-layout
	@mkdir -p $(ECO_CHECKS)/layout
	LAYOUT=$(ECO_LAYOUT)/final.def $(OPENROAD_RUN) scripts/utilization.tcl > $(ECO_CHECKS)/layout/utilization.log 2>&1; \
	  rc=$$?; grep '^utilization:' $(ECO_CHECKS)/layout/utilization.log; test $$rc -eq 0
	$(MAKE) --no-print-directory $(ECO_CHECK_VARS) slvt slices-check clock-report reset4 top-hold
	$(MAKE) --no-print-directory eco-spares-check eco-spares-check-bad eco-scan-check
	$(MAKE) --no-print-directory eq-final FLOW_DIR=$(ECO_FLOW) FILE_LIST=$(ECO_SRC)/rtl/files.f \
	    EQ_FINAL_NETLIST=$(ECO_LAYOUT)/final.v

# The spares that the change uses are held to its list, every other one to the rules of release 1.1
eco-spares-check:
	python3 scripts/check_spares.py --def $(ECO_LAYOUT)/final.def --limit $(SPARE_REACH_UM) \
	    --used $(ECO_LAYOUT)/spares_used.txt --list $(ECO_CHECKS)/layout/spares.txt

# The list without its last cell must fail on that cell
eco-spares-check-bad:
	@head -n -1 $(ECO_LAYOUT)/spares_used.txt > $(ECO_CHECKS)/layout/spares_short.txt
	$(call expect_fail,python3 scripts/check_spares.py --def $(ECO_LAYOUT)/final.def --limit $(SPARE_REACH_UM) \
	    --used $(ECO_CHECKS)/layout/spares_short.txt,$(ECO_CHECKS)/layout/spares_short.log,^FAULT $(ECO_LAST_SPARE)/)

ECO_LAST_SPARE = $(shell tail -n 1 $(ECO_LAYOUT)/spares_used.txt 2>/dev/null | cut -d' ' -f1)

# Chains of the changed netlist keep the lengths and polarities of release 1.1. The chains of release 1.1 are
# traced again in the change's folder, as its own checks may run at the same time.
eco-scan-check:
	$(MAKE) --no-print-directory CHECKS_DIR=$(ECO_CHECKS) SCAN_NETLIST=$(ECO_LAYOUT)/final.v scan-check
	$(MAKE) --no-print-directory CHECKS_DIR=$(ECO_CHECKS)/release_1.1 SCAN_NETLIST=$(FLOW_DIR)/final.v scan-check
	cmp $(ECO_CHECKS)/release_1.1/scan/design/chains.txt $(ECO_CHECKS)/scan/design/chains.txt \
	  && echo "eco: chains equal those of release 1.1"

eco-signoff: eco-signoff-run eco-checks
	@exit $$(cat $(ECO_DIR)/signoff.rc)

# Release 1.1 and the change are signed off side by side once the layout of release 1.1 is built. Both run to
# the end, either failing fails the target, and each keeps its output in its own log.
signoff:
	$(MAKE) --no-print-directory gds
	@rc=0; \
	$(MAKE) --no-print-directory signoff-base > build/signoff_base.log 2>&1 & base=$$!; \
	$(MAKE) --no-print-directory eco-signoff > build/signoff_$(ECO_NAME).log 2>&1 & change=$$!; \
	wait $$base || { rc=1; echo "signoff: release 1.1 FAILED"; }; \
	wait $$change || { rc=1; echo "signoff: change $(ECO_NAME) FAILED"; }; \
	tail -n 40 build/signoff_base.log build/signoff_$(ECO_NAME).log; \
	exit $$rc

# --------------------------------------------------------------
# Hand-off views of release 1.2
# --------------------------------------------------------------

# The views come from the changed layout. Its abstract is compared with one written from the layout of
# release 1.1, since the change must leave the pins and the blockages as they are.
views: eco-views

eco-views: eco-layout
	$(MAKE) --no-print-directory views-layout FLOW_DIR=$(ECO_LAYOUT)
	python3 scripts/abstract_lef.py --def $(FLOW_DIR)/final.def --tech $(TECH_LEF) --source '$(FLOW_DIR)' \
	    --out $(VIEWS_DIR)/work/release_1.1.lef
	diff -I '^# Abstract written' $(VIEWS_DIR)/work/release_1.1.lef $(VIEWS_DIR)/$(TOP).lef \
	  && echo "eco: LEF equal to that of release 1.1 but for its header line"

# Picture of release 1.2 for the README, with the used spares and the rerouted nets marked
eco-picture: eco-layout
	$(PYTHON_EXE) flow/picture.py $(ECO_LAYOUT) --change $(ECO_LAYOUT) --out doc/layout.png $(if $(RUN),--run $(RUN))
