# ==============================================================
# handoff.mk
# Hand-off views, layout picture and sign-off run
# ==============================================================

# These recipes read the layout and are no input of its stages, so a change here redoes the views and
# leaves the layout stages of layout.mk as they are.

VIEWS_DIR   = $(VIEWS_DIR_$(OUTLINE))
SIGNOFF_DIR = $(SIGNOFF_DIR_$(OUTLINE))

.PHONY: failing-paths unit-cells previous-slices views views-outline views-layout views-checks-bad views-power signoff signoff-outline \
        signoff-run signoff-run-1125 layout-picture layout-checks hold-split hold-cells-bad

VIEWS_KEY  := $(call key,flow/views.tcl scripts/view_timing.tcl scripts/abstract_lef.py scripts/check_lef.py \
                scripts/check_view_arcs.py scripts/layout_def.py scripts/pin_table.py tools/handoff.mk,$(GDS_KEY))
VIEWS_DONE := $(STAMPS)/views.$(VIEWS_KEY)

# make views writes the views of both outlines, each in its own folder; views-outline those of OUTLINE alone.
views:
	$(MAKE) --no-print-directory OUTLINE=l views-outline
	$(MAKE) --no-print-directory OUTLINE=rect views-outline

views-outline: $(VIEWS_DONE)

# --------------------------------------------------------------
# Hand-off views
# --------------------------------------------------------------

# The views are written from the layout in FLOW_DIR into VIEWS_DIR. Timing sessions hold one corner each.
# The models come from laypnr and all other timing from OpenSTA, with at most VIEWS_THREADS threads.
VIEWS_WORK      = $(VIEWS_DIR)/work
VIEWS_SPEF     ?= $(FLOW_DIR)/final.spef
VIEWS_RUN      ?= $(FLOW_DIR)
VIEWS_THREADS   = 4
VIEWS_LOAD      = 5
ARC_TOLERANCE   = 3
ARC_PESSIMISM   = 0
TECH_LEF        = $(PLATFORM)/lef/asap7_tech_1x_201209.lef
WEST_PINS       = s_axis_*
STA_RUN         = sta -threads $(VIEWS_THREADS) -no_splash -no_init -exit scripts/view_timing.tcl

# laypnr times the inputs of a gate that share one net as switching together, which the Liberty tables and
# OpenSTA leave out. The model of each corner is written once more with them one at a time, and each arc may
# exceed the layout's by the difference between the two. Every corner's model is compared with the layout.
TABLES_MODEL    = set_joint_inputs 0
MODEL_CORNERS   = SS TT FF

# Budgets of each speed grade in ps (period, input and output delay), and of the shift mode, which both share.
# The L has views at both grades, the rectangle at 1.25 GHz only.
GRADES_l       = 1250 1125
GRADES_rect    = 1250
GRADE_1250     = 800 400 320
GRADE_1125     = 889 445 356
SHIFT_BUDGETS  = 4000 2000 1600
budget_env     = PERIOD_PS=$(word 1,$(1)) INPUT_DELAY_PS=$(word 2,$(1)) OUTPUT_DELAY_PS=$(word 3,$(1))

# The views of one grade: timing models at every corner, written twice (see TABLES_MODEL), the timing reports
# and constraints of both modes, and the port-arc check of each corner. $(1) grade.
define run_grade_views
	mkdir -p $(VIEWS_DIR)/$(1) $(VIEWS_WORK)/$(1)/tables
	for corner in $(MODEL_CORNERS); do \
	  $(PNR_ENV) $(call budget_env,$(GRADE_$(1))) FLOW_SDC=$(VIEWS_WORK)/func_model.sdc FLOW_THREADS=$(VIEWS_THREADS) \
	    VIEW_CORNER=$$corner VIEWS_DIR=$(VIEWS_DIR)/$(1) VIEWS_SPEF=$(VIEWS_SPEF) laypnr -exit flow/views.tcl \
	    > $(VIEWS_WORK)/$(1)/model_$$corner.log 2>&1 || { tail -20 $(VIEWS_WORK)/$(1)/model_$$corner.log; exit 1; }; \
	  grep '^views:' $(VIEWS_WORK)/$(1)/model_$$corner.log; \
	  $(PNR_ENV) $(call budget_env,$(GRADE_$(1))) FLOW_SDC=$(VIEWS_WORK)/func_model.sdc FLOW_THREADS=$(VIEWS_THREADS) \
	    VIEW_CORNER=$$corner MODEL_SETTINGS='$(TABLES_MODEL)' VIEWS_DIR=$(VIEWS_WORK)/$(1)/tables VIEWS_SPEF=$(VIEWS_SPEF) \
	    laypnr -exit flow/views.tcl > $(VIEWS_WORK)/$(1)/tables_$$corner.log 2>&1 \
	    || { tail -20 $(VIEWS_WORK)/$(1)/tables_$$corner.log; exit 1; }; \
	  grep '^views:' $(VIEWS_WORK)/$(1)/tables_$$corner.log; \
	done
	for corner in $(MODEL_CORNERS); do mv $(VIEWS_DIR)/$(1)/$(TOP)_$$corner.lib $(VIEWS_DIR)/$(1)/$(TOP)_$(1)_$$corner.lib; done
	mv $(VIEWS_DIR)/$(1)/$(TOP).v $(VIEWS_WORK)/$(1)/$(TOP).v
	for job in SS:func SS:shift FF:func FF:shift; do \
	  corner=$${job%:*}; mode=$${job#*:}; \
	  if [ $$mode = shift ]; then budgets="$(call budget_env,$(SHIFT_BUDGETS))"; \
	  else budgets="$(call budget_env,$(GRADE_$(1)))"; fi; \
	  env $$budgets VIEW_CORNER=$$corner VIEW_MODE=$$mode VIEW_JOB=report VIEW_OUT=$(VIEWS_DIR)/$(1) \
	    VIEW_LABEL=$${corner}_$$mode VIEW_NETLIST=$(VIEWS_DIR)/$(TOP).v VIEW_SPEF=$(VIEWS_SPEF) \
	    VIEW_SDC=constraints/$$mode.sdc VIEW_SDC_OUT=$(VIEWS_DIR)/$(1)/$(TOP)_$(1)_$$mode.sdc $(STA_RUN) \
	    > $(VIEWS_WORK)/$(1)/timing_$${corner}_$$mode.log 2>&1 \
	    || { tail -20 $(VIEWS_WORK)/$(1)/timing_$${corner}_$$mode.log; exit 1; }; \
	  grep -E '^(timing|latency):' $(VIEWS_WORK)/$(1)/timing_$${corner}_$$mode.log; \
	done
	failed=; for corner in $(MODEL_CORNERS); do \
	  env $(call budget_env,$(GRADE_$(1))) VIEW_CORNER=$$corner VIEW_JOB=layout_arcs VIEW_OUT=$(VIEWS_WORK)/$(1) \
	    VIEW_LABEL=$${corner}_layout VIEW_LOAD=$(VIEWS_LOAD) VIEW_NETLIST=$(VIEWS_DIR)/$(TOP).v VIEW_SPEF=$(VIEWS_SPEF) \
	    VIEW_SDC=$(VIEWS_WORK)/func_model.sdc $(STA_RUN) > $(VIEWS_WORK)/$(1)/arcs_layout_$$corner.log 2>&1 \
	    || { tail -20 $(VIEWS_WORK)/$(1)/arcs_layout_$$corner.log; exit 1; }; \
	  env $(call budget_env,$(GRADE_$(1))) VIEW_CORNER=$$corner VIEW_JOB=model_arcs VIEW_OUT=$(VIEWS_WORK)/$(1) \
	    VIEW_LABEL=$${corner}_model VIEW_LOAD=$(VIEWS_LOAD) VIEW_NETLIST=$(VIEWS_WORK)/wrapper.v \
	    VIEW_LIB=$(VIEWS_DIR)/$(1)/$(TOP)_$(1)_$$corner.lib VIEW_SDC=$(VIEWS_WORK)/func_model.sdc $(STA_RUN) \
	    > $(VIEWS_WORK)/$(1)/arcs_model_$$corner.log 2>&1 || { tail -20 $(VIEWS_WORK)/$(1)/arcs_model_$$corner.log; exit 1; }; \
	  env $(call budget_env,$(GRADE_$(1))) VIEW_CORNER=$$corner VIEW_JOB=model_arcs VIEW_OUT=$(VIEWS_WORK)/$(1) \
	    VIEW_LABEL=$${corner}_tables VIEW_LOAD=$(VIEWS_LOAD) VIEW_NETLIST=$(VIEWS_WORK)/wrapper.v \
	    VIEW_LIB=$(VIEWS_WORK)/$(1)/tables/$(TOP)_$$corner.lib VIEW_SDC=$(VIEWS_WORK)/func_model.sdc $(STA_RUN) \
	    > $(VIEWS_WORK)/$(1)/arcs_tables_$$corner.log 2>&1 || { tail -20 $(VIEWS_WORK)/$(1)/arcs_tables_$$corner.log; exit 1; }; \
	  python3 scripts/check_view_arcs.py --model $(VIEWS_WORK)/$(1)/arcs_$${corner}_model.txt \
	    --tables $(VIEWS_WORK)/$(1)/arcs_$${corner}_tables.txt --layout $(VIEWS_WORK)/$(1)/arcs_$${corner}_layout.txt \
	    --tolerance $(ARC_TOLERANCE) --pessimism $(ARC_PESSIMISM) --label "$(1) $$corner" \
	    > $(VIEWS_WORK)/$(1)/arcs_$$corner.log 2>&1; rc=$$?; \
	  grep -E '^(arcs|WIDE|FAULT)' $(VIEWS_WORK)/$(1)/arcs_$$corner.log | head -40; test $$rc -eq 0 || failed="$$failed $$corner"; \
	done; \
	if [ -n "$$failed" ]; then echo "views: port arcs of the $(1) grade FAIL at$$failed"; exit 1; fi
endef

# The views shared by both grades (GDS, LEF, netlist, SPEF, slicing script and sites, pin table), then those of
# each grade in a folder of its own.
define run_views
	rm -rf $(VIEWS_DIR) && mkdir -p $(VIEWS_WORK)
	grep -v set_driving_cell constraints/func.sdc > $(VIEWS_WORK)/func_model.sdc
	@! grep -q set_driving_cell $(VIEWS_WORK)/func_model.sdc
	$(PNR_ENV) FLOW_SDC=$(VIEWS_WORK)/func_model.sdc FLOW_THREADS=$(VIEWS_THREADS) VIEW_CORNER=SS \
	    VIEWS_DIR=$(VIEWS_WORK) VIEWS_SPEF=$(VIEWS_SPEF) laypnr -exit flow/views.tcl \
	    > $(VIEWS_WORK)/netlist.log 2>&1 || { tail -20 $(VIEWS_WORK)/netlist.log; exit 1; }
	mv $(VIEWS_WORK)/$(TOP).v $(VIEWS_DIR)/$(TOP).v
	@! grep -q -E '^ *(FILLER|TAPCELL|DECAP)' $(VIEWS_DIR)/$(TOP).v || (echo "views: physical-only cells in the netlist"; false)
	python3 scripts/abstract_lef.py --def $(FLOW_DIR)/final.def --tech $(TECH_LEF) --source '$(VIEWS_RUN)' \
	    --out $(VIEWS_DIR)/$(TOP).lef
	python3 scripts/abstract_lef.py --def $(FLOW_DIR)/final.def --tech $(TECH_LEF) --source '$(VIEWS_RUN)' \
	    --overlap --out $(VIEWS_DIR)/$(TOP)_overlap.lef
	for lef in $(TOP) $(TOP)_overlap; do \
	  python3 scripts/check_lef.py --lef $(VIEWS_DIR)/$$lef.lef --def $(FLOW_DIR)/final.def --tech $(TECH_LEF) \
	    --west '$(WEST_PINS)' > $(VIEWS_WORK)/check_$$lef.log 2>&1; rc=$$?; tail -1 $(VIEWS_WORK)/check_$$lef.log; \
	  test $$rc -eq 0 || { grep FAULT $(VIEWS_WORK)/check_$$lef.log | head -20; exit 1; }; \
	done
	cp $(FLOW_DIR)/final.gds $(VIEWS_DIR)/$(TOP).gds
	cp $(VIEWS_SPEF) $(VIEWS_DIR)/$(TOP).spef
	cp flow/slices.tcl $(FLOW_OUTLINE)/placement.tcl $(FLOW_DIR)/slices.txt $(VIEWS_DIR)/
	python3 scripts/pin_table.py --def $(FLOW_DIR)/final.def --run '$(VIEWS_RUN)' --out $(VIEWS_DIR)/pins.rst
	python3 scripts/view_wrapper.py --netlist $(VIEWS_DIR)/$(TOP).v --top $(TOP) --out $(VIEWS_WORK)/wrapper.v
	$(call run_grade_views,1250)
	$(if $(filter 1125,$(GRADES_$(OUTLINE))),$(call run_grade_views,1125))
	$(if $(filter 1125,$(GRADES_$(OUTLINE))),$(compare_grades))
endef

define compare_grades
	for corner in $(MODEL_CORNERS); do \
	  if diff -q -I '^ *library *(' -I '^ *date' $(VIEWS_DIR)/1250/$(TOP)_1250_$$corner.lib \
	       $(VIEWS_DIR)/1125/$(TOP)_1125_$$corner.lib > /dev/null; \
	  then echo "views: $$corner models of both grades equal but for their names"; \
	  else echo "views: $$corner models of the two grades differ"; fi; \
	done
endef

$(VIEWS_DONE): $(GDS_DONE)
	@rm -f $(STAMPS)/views.*
	$(run_views)
	@touch $@

# The same views from the layout in FLOW_DIR as it stands, without the stages before it.
views-layout:
	$(run_views)

# Power and rail budget of the last sign-off run, for the integration notes
views-power:
	@mkdir -p $(VIEWS_DIR)
	python3 scripts/power_summary.py --signoff $(SIGNOFF_DIR) | tee $(VIEWS_DIR)/power.txt

# The abstract and arc checks on their broken inputs
views-checks-bad:
	@mkdir -p $(VIEWS_WORK)
	python3 scripts/abstract_lef.py --def tests/cases/abstract/block.def --tech $(TECH_LEF) \
	    --out $(VIEWS_WORK)/small.lef
	python3 scripts/check_lef.py --lef $(VIEWS_WORK)/small.lef --def tests/cases/abstract/block.def \
	    --tech $(TECH_LEF) --west data_in
	$(call expect_fail,python3 scripts/check_lef.py --lef tests/cases/abstract/block_bad.lef \
	    --def tests/cases/abstract/block.def --tech $(TECH_LEF) --west data_in, \
	    $(VIEWS_WORK)/check_lef_bad.log,^FAULT M1 obstruction in the notch)
	$(call expect_fail,python3 scripts/check_view_arcs.py --model tests/cases/view_arcs/model_bad.txt \
	    --layout tests/cases/view_arcs/layout.txt --tolerance $(ARC_TOLERANCE) --pessimism $(ARC_PESSIMISM), \
	    $(VIEWS_WORK)/arcs_bad.log,^FAULT m_axis_tvalid clock_to_out_min)
	python3 scripts/check_view_arcs.py --model tests/cases/view_arcs/model_shared.txt \
	    --tables tests/cases/view_arcs/tables.txt --layout tests/cases/view_arcs/layout.txt \
	    --tolerance $(ARC_TOLERANCE) --pessimism $(ARC_PESSIMISM)
	$(call expect_fail,python3 scripts/check_view_arcs.py --model tests/cases/view_arcs/model_shared.txt \
	    --tables tests/cases/view_arcs/tables_bad.txt --layout tests/cases/view_arcs/layout.txt \
	    --tolerance $(ARC_TOLERANCE) --pessimism $(ARC_PESSIMISM), \
	    $(VIEWS_WORK)/arcs_tables_bad.log,^FAULT s_axis_tvalid setup model by the tables)

# Floorplan picture from the final DEF and the bit-slice sites, for the README. RUN names the run in its
# title (make layout-picture RUN=R05).
PYTHON_EXE ?= python3

layout-picture: $(FINISH_DONE)
	$(PYTHON_EXE) flow/picture.py $(FLOW_DIR_l) $(FLOW_DIR_rect) --placement flow/l/placement.tcl \
	    --placement flow/rect/placement.tcl --previous-slices doc/slices_release_1.2.txt --previous-name 'release 1.2' \
	    --out doc/layout.png $(if $(RUN),--run $(RUN))

# The bit-slice registers of release 1.2, against which the picture frames the new ones: its RTL placed by
# today's flow, which names the same slice groups.
previous-slices:
	rm -rf build/previous && mkdir -p build/previous/src
	git archive $(RELEASE_1_2) rtl | tar -x -C build/previous/src
	sed 's:^rtl/:build/previous/src/rtl/:' build/previous/src/rtl/files.f > build/previous/files.f
	$(MAKE) --no-print-directory place FLOW_DIR=build/previous/flow FILE_LIST=build/previous/files.f
	(echo "# Bit-slice registers of the release 1.2 RTL, written by make previous-slices"; \
	  awk '{print $$1}' build/previous/flow/slices.txt | sort) > doc/slices_release_1.2.txt

# --------------------------------------------------------------
# Sign-off
# --------------------------------------------------------------

# The project's own checks on the final layout and netlist. The variables below reach the checks' own
# targets, which run as prerequisites.
layout-checks: LAYOUT       = $(FLOW_DIR)/final.def
layout-checks: SCAN_NETLIST = $(FLOW_DIR)/final.v
layout-checks: $(FINISH_DONE) utilization slvt slices-check spares-check clock-report clock-port-bad scan-check reset4 \
               eq-final top-hold top-hold-bad buffer-counts hold-split hold-cells-bad shift-timing

# Hold-repair cells of the final layout by endpoint class, stage and master, and the memories' input
# transitions (laypnr reads the layout under the flow's set-up; scripts/hold_split.py sums the tables).
hold-split: $(FINISH_DONE)
	@mkdir -p $(LAYOUT_DIR)/hold
	$(PNR_ENV) FLOW_THREADS=4 HOLD_DB=$(FLOW_DIR)/final.odb HOLD_SPEF=$(FLOW_DIR)/final.spef HOLD_OUT=$(LAYOUT_DIR)/hold \
	    laypnr -exit scripts/hold_cells.tcl > $(LAYOUT_DIR)/hold/hold_cells.log 2>&1 \
	    || (tail -20 $(LAYOUT_DIR)/hold/hold_cells.log; false)
	@grep '^hold_cells:' $(LAYOUT_DIR)/hold/hold_cells.log
	python3 scripts/hold_split.py $(LAYOUT_DIR)/hold --flow $(FLOW_DIR) --lef $(KIT_CELL_LEF) --macro-lib $(MACRO_LIBS) \
	    > $(LAYOUT_DIR)/hold_split.txt; rc=$$?; cat $(LAYOUT_DIR)/hold_split.txt; exit $$rc

# The spare stage's layout, before the tree, holds no hold-repair cell, so the table script must fail on it.
hold-cells-bad: $(FINISH_DONE)
	$(call expect_fail,env $(PNR_ENV) FLOW_THREADS=4 HOLD_DB=$(FLOW_DIR)/spares.odb HOLD_SPEF=$(FLOW_DIR)/final.spef \
	    HOLD_OUT=$(LAYOUT_DIR)/hold_bad laypnr -exit scripts/hold_cells.tcl, \
	    $(LAYOUT_DIR)/hold_cells_bad.log,^hold_cells: FAIL$(comma) no hold-repair cell)

# Both speed grades are signed off side by side on the one layout, and the own checks run beside them. The
# exit code of each run is kept until the rest has run too. SIGNOFF_FLAGS may add --record for a release run.
SIGNOFF_FLAGS ?=

signoff-run: $(GDS_DONE)
	signoff run $(CONFIG) -j 4 $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR) > $(FLOW_DIR)/signoff.log 2>&1; \
	  echo $$? > $(FLOW_DIR)/signoff.rc; tail -40 $(FLOW_DIR)/signoff.log

signoff-run-1125: $(GDS_DONE)
	signoff run $(CONFIG_1125) -j 4 $(SIGNOFF_FLAGS) --out build/signoff/$(TOP) > $(FLOW_DIR)/signoff_1125.log 2>&1; \
	  echo $$? > $(FLOW_DIR)/signoff_1125.rc; tail -40 $(FLOW_DIR)/signoff_1125.log

# One outline: its configurations side by side on its layout, and its own checks beside them. The exit code of
# each run is kept until the rest has run too.
ifeq ($(OUTLINE),l)
signoff-outline: $(GDS_DONE)
	@$(MAKE) --no-print-directory signoff-run > build/signoff_1250.log 2>&1 & fast=$$!; \
	$(MAKE) --no-print-directory signoff-run-1125 > build/signoff_1125.log 2>&1 & slow=$$!; \
	$(MAKE) --no-print-directory layout-checks > build/layout_checks.log 2>&1; checks=$$?; \
	wait $$fast; wait $$slow; rc=0; \
	tail -n 30 build/layout_checks.log build/signoff_1250.log build/signoff_1125.log; \
	test $$checks -eq 0 || { rc=1; echo "signoff: own checks of the L FAILED"; }; \
	test "$$(cat $(FLOW_DIR)/signoff.rc)" -eq 0 || { rc=1; echo "signoff: L at 1.25 GHz FAILED"; }; \
	test "$$(cat $(FLOW_DIR)/signoff_1125.rc)" -eq 0 || { rc=1; echo "signoff: L at 1.125 GHz FAILED"; }; \
	exit $$rc
else
signoff-outline: $(GDS_DONE)
	@$(MAKE) --no-print-directory signoff-run > build/signoff_rect.log 2>&1 & fast=$$!; \
	$(MAKE) --no-print-directory layout-checks > build/layout_checks_rect.log 2>&1; checks=$$?; \
	wait $$fast; rc=0; \
	tail -n 30 build/layout_checks_rect.log build/signoff_rect.log; \
	test $$checks -eq 0 || { rc=1; echo "signoff: own checks of the rectangle FAILED"; }; \
	test "$$(cat $(FLOW_DIR)/signoff.rc)" -eq 0 || { rc=1; echo "signoff: rectangle at 1.25 GHz FAILED"; }; \
	exit $$rc
endif

# Both layouts are built side by side, each with half the threads, and signed off one after the other. Each
# final DEF must then equal the one recorded for its outline (make def-record).
signoff:
	@mkdir -p build
	@$(MAKE) --no-print-directory OUTLINE=l gds THREADS=$$(( $(THREADS) / 2 )) > build/layout_l.log 2>&1 & l_layout=$$!; \
	$(MAKE) --no-print-directory OUTLINE=rect gds THREADS=$$(( $(THREADS) / 2 )) > build/layout_rect.log 2>&1; rect_rc=$$?; \
	wait $$l_layout; l_rc=$$?; tail -n 5 build/layout_l.log build/layout_rect.log; \
	test $$l_rc -eq 0 && test $$rect_rc -eq 0 || { echo "signoff: a layout FAILED"; exit 1; }
	@rc=0; \
	$(MAKE) --no-print-directory OUTLINE=l signoff-outline || rc=1; \
	$(MAKE) --no-print-directory OUTLINE=rect signoff-outline || rc=1; \
	$(MAKE) --no-print-directory def-compare || rc=1; \
	exit $$rc

# --------------------------------------------------------------
# Failing endpoints of the placed design (laypnr)
# --------------------------------------------------------------

failing-paths: $(PLACE_DONE)
	PATHS_DB=$(FLOW_DIR)/place.odb PATHS_OUT=$(FLOW_DIR)/failing_paths.txt $(PNR_ENV) \
	    laypnr -exit scripts/failing_paths.tcl > $(FLOW_DIR)/failing_paths.log 2>&1 || (tail -20 $(FLOW_DIR)/failing_paths.log; false)
	@grep '^failing_paths:' $(FLOW_DIR)/failing_paths.log
	python3 scripts/failing_groups.py $(FLOW_DIR)/failing_paths.txt | tee $(FLOW_DIR)/failing_groups.txt

# --------------------------------------------------------------
# Cells by unit against release 1.2 (gatesyn)
# --------------------------------------------------------------

# Both RTL trees are synthesized with every module kept, with the constraints of the 1.25 GHz grade. The flat
# synthesis of the flow is not changed by this. RELEASE_1_2 is the commit at which release 1.2 was folded into the
# sources.
RELEASE_1_2 ?= 9d13c25
UNITS_DIR    = build/units

unit-cells:
	rm -rf $(UNITS_DIR) && mkdir -p $(UNITS_DIR)/now $(UNITS_DIR)/release_1.2/synth
	git archive $(RELEASE_1_2) rtl | tar -x -C $(UNITS_DIR)/release_1.2
	sed 's:^rtl/:$(UNITS_DIR)/release_1.2/rtl/:' $(UNITS_DIR)/release_1.2/rtl/files.f > $(UNITS_DIR)/release_1.2/files.f
	SYNTH_BY_UNIT=1 gatesyn tools/synth.tcl $(UNITS_DIR)/release_1.2/synth $(UNITS_DIR)/release_1.2/files.f \
	    constraints/func.sdc $(THREADS) > $(UNITS_DIR)/release_1.2/synth.log 2>&1 || (tail -20 $(UNITS_DIR)/release_1.2/synth.log; false)
	SYNTH_BY_UNIT=1 gatesyn tools/synth.tcl $(UNITS_DIR)/now $(FILE_LIST) constraints/func.sdc $(THREADS) \
	    > $(UNITS_DIR)/now/synth.log 2>&1 || (tail -20 $(UNITS_DIR)/now/synth.log; false)
	python3 scripts/unit_cells.py --before $(UNITS_DIR)/release_1.2/synth/cells.rpt --after $(UNITS_DIR)/now/cells.rpt \
	    | tee $(UNITS_DIR)/units.txt
