# ==============================================================
# checks.mk
# Layout measurements and the runs on broken inputs
# ==============================================================

FLOW_DIR      ?= build/flow
CHECKS_DIR    ?= build/checks
LAYOUT_DIR    := $(CHECKS_DIR)/layout
OPENROAD_RUN  := timeout 120 openroad -threads 4 -no_init -exit
CLOCK_RUN     := timeout 300 openroad -threads 4 -no_init -exit

# The latest layout of the flow is measured unless LAYOUT names another DEF.
LAYOUT_STAGES := floorplan place spares cts swap route eco final
LAYOUT        ?= $(lastword $(wildcard $(LAYOUT_STAGES:%=$(FLOW_DIR)/%.def)))
SLICE_SITES   ?= $(FLOW_DIR)/slices.txt
CLOCK_SDC     ?= constraints/func.sdc

# Utilization at the floorplan: 54% over the L, 60.2% over the rectangle, whose box the area limit fixes
OUTLINE               ?= l
UTILIZATION_TARGET_l    := 54
UTILIZATION_TARGET_rect := 60.2
UTILIZATION_TARGET    := $(UTILIZATION_TARGET_$(OUTLINE))
UTILIZATION_TOLERANCE := 1
SLVT_LIMIT            := 32
SLICE_LIMIT_UM        := 1.0
SPARE_REACH_UM        := 20.0

.PHONY: utilization slvt slices-check spares-check clock-report checks-bad clock-port-bad \
        utilization-bad slvt-bad slices-check-bad spares-check-bad clock-report-bad worst-paths-bad \
        top-hold top-hold-bad power-split power-split-bad \
        register-activity register-activity-bad buffer-counts buffer-counts-bad hold-split-bad shift-timing \
        shift-timing-bad

comma := ,

# A run on a broken input passes when the check exits non-zero with its own failure line, so a crash does not
# count as a catch. $(1) command, $(2) log, $(3) expected line.
define expect_fail
	@mkdir -p $(LAYOUT_DIR)
	@if $(1) > $(2) 2>&1; then echo "$(2): passed a broken input"; exit 1; fi
	@grep -E '$(3)' $(2) || (tail -5 $(2); echo "$(2): failed without the expected line"; exit 1)
endef

# --------------------------------------------------------------
# Utilization over the outline
# --------------------------------------------------------------

# The floorplan is held to the starting utilization, later stages are reported.
utilization:
	@mkdir -p $(LAYOUT_DIR)
	@test -f $(FLOW_DIR)/floorplan.def || (echo "utilization: $(FLOW_DIR)/floorplan.def not found"; exit 1)
	@for stage in $(LAYOUT_STAGES); do \
	  layout=$(FLOW_DIR)/$$stage.def; test -f $$layout || continue; \
	  if [ $$stage = floorplan ]; then \
	    target="UTILIZATION_TARGET=$(UTILIZATION_TARGET) UTILIZATION_TOLERANCE=$(UTILIZATION_TOLERANCE)"; \
	  else target=; fi; \
	  env LAYOUT=$$layout $$target $(OPENROAD_RUN) scripts/utilization.tcl > $(LAYOUT_DIR)/utilization_$$stage.log 2>&1; \
	  rc=$$?; grep '^utilization:' $(LAYOUT_DIR)/utilization_$$stage.log || tail -5 $(LAYOUT_DIR)/utilization_$$stage.log; \
	  test $$rc -eq 0 || exit 1; \
	done

utilization-bad:
	python3 scripts/layout_faults.py --def $(FLOW_DIR)/floorplan.def --fault narrow --out $(LAYOUT_DIR)/narrow.def
	$(call expect_fail,env LAYOUT=$(LAYOUT_DIR)/narrow.def UTILIZATION_TARGET=$(UTILIZATION_TARGET) \
	    UTILIZATION_TOLERANCE=$(UTILIZATION_TOLERANCE) $(OPENROAD_RUN) scripts/utilization.tcl, \
	    $(LAYOUT_DIR)/utilization_bad.log,^utilization: FAIL)

# --------------------------------------------------------------
# SLVT share
# --------------------------------------------------------------

slvt:
	@mkdir -p $(LAYOUT_DIR)
	@LAYOUT=$(LAYOUT) SLVT_LIMIT=$(SLVT_LIMIT) $(OPENROAD_RUN) scripts/slvt_share.tcl > $(LAYOUT_DIR)/slvt.log 2>&1; \
	  rc=$$?; grep '^slvt:' $(LAYOUT_DIR)/slvt.log || tail -5 $(LAYOUT_DIR)/slvt.log; test $$rc -eq 0

slvt-bad:
	python3 scripts/layout_faults.py --def $(FLOW_DIR)/place.def --fault slvt --out $(LAYOUT_DIR)/slvt.def
	$(call expect_fail,env LAYOUT=$(LAYOUT_DIR)/slvt.def SLVT_LIMIT=$(SLVT_LIMIT) $(OPENROAD_RUN) scripts/slvt_share.tcl, \
	    $(LAYOUT_DIR)/slvt_bad.log,^slvt: FAIL)

# --------------------------------------------------------------
# Spare islands
# --------------------------------------------------------------

spares-check:
	@mkdir -p $(LAYOUT_DIR)
	python3 scripts/check_spares.py --def $(LAYOUT) --limit $(SPARE_REACH_UM) --list $(LAYOUT_DIR)/spares.txt

# One input left open, one flop on the clock net, one output loaded and a row end far from both islands
spares-check-bad:
	$(call expect_fail,python3 scripts/check_spares.py --def tests/cases/spares/bad.def --limit $(SPARE_REACH_UM), \
	    $(LAYOUT_DIR)/spares_bad.log,^FAULT spare_00_nand_a/B is not tied)
	@grep -q '^FAULT spare_01_flop_a/CLK is not tied' $(LAYOUT_DIR)/spares_bad.log
	@grep -q '^FAULT spare_01_inv_a/Y is loaded' $(LAYOUT_DIR)/spares_bad.log
	@grep -q '^FAULT row position .* from the nearest island' $(LAYOUT_DIR)/spares_bad.log

# --------------------------------------------------------------
# Hold left to the SoC
# --------------------------------------------------------------

# The routed layout is timed alone, behind SoC clock drivers and between SoC registers, with the timing
# model of make views where it exists, at the budgets of the 1.25 GHz grade. About ten minutes.
TOP_HOLD_DIR  := $(CHECKS_DIR)/top_hold
TOP_HOLD_RUN  := timeout 3600 sta -threads 4 -no_splash -no_init -exit scripts/top_hold.tcl
TOP_HOLD_ENV   = TOP_HOLD_NETLIST=$(FLOW_DIR)/final.v TOP_HOLD_SPEF=$(FLOW_DIR)/final.spef

top-hold:
	@mkdir -p $(TOP_HOLD_DIR)
	@env $(TOP_HOLD_ENV) TOP_HOLD_OUT=$(TOP_HOLD_DIR) TOP_HOLD_BUDGETS_func="$(GRADE_1250)" \
	    TOP_HOLD_BUDGETS_shift="$(SHIFT_BUDGETS)" $(if $(wildcard $(VIEWS_DIR)/1250/saltarello_dnr_1250_FF.lib),TOP_HOLD_MODEL=$(VIEWS_DIR)/1250/saltarello_dnr_1250_FF.lib) \
	    $(TOP_HOLD_RUN) > $(TOP_HOLD_DIR)/top_hold.log 2>&1; rc=$$?; \
	  grep '^top_hold: \(summary\|FAIL\)' $(TOP_HOLD_DIR)/top_hold.log; exit $$rc

# Constraints with a source latency, which the interface top cannot place
top-hold-bad:
	$(call expect_fail,env $(TOP_HOLD_ENV) TOP_HOLD_OUT=$(LAYOUT_DIR)/top_hold_bad TOP_HOLD_JOB=interface \
	    TOP_HOLD_MODE=func TOP_HOLD_SDC=tests/cases/top_hold/unsorted.sdc $(TOP_HOLD_RUN), \
	    $(LAYOUT_DIR)/top_hold_bad.log,^top_hold: FAIL.*not sorted)

# --------------------------------------------------------------
# Worst paths of a sign-off run
# --------------------------------------------------------------

worst-paths-bad:
	$(call expect_fail,python3 scripts/worst_paths.py --signoff tests/cases/worst_paths/truncated, \
	    $(LAYOUT_DIR)/worst_paths_bad.log,^worst_paths: FAIL.*report ends)

# --------------------------------------------------------------
# Bit-slice displacement
# --------------------------------------------------------------

slices-check:
	python3 scripts/check_slices.py --sites $(SLICE_SITES) --def $(LAYOUT) --limit $(SLICE_LIMIT_UM)

slices-check-bad:
	python3 scripts/layout_faults.py --def $(FLOW_DIR)/place.def --fault moved --sites $(SLICE_SITES) \
	    --out $(LAYOUT_DIR)/moved.def
	$(call expect_fail,python3 scripts/check_slices.py --sites $(SLICE_SITES) --def $(LAYOUT_DIR)/moved.def \
	    --limit $(SLICE_LIMIT_UM),$(LAYOUT_DIR)/slices_bad.log,^FAULT .* from its site)

# --------------------------------------------------------------
# Clock arrivals
# --------------------------------------------------------------

# A routed layout is extracted afresh, which takes about a minute and a half.
clock-report:
	@mkdir -p $(LAYOUT_DIR)
	@LAYOUT=$(LAYOUT) CLOCK_SDC=$(CLOCK_SDC) CLOCK_EXTRACTED=$(LAYOUT_DIR)/clock.spef $(CLOCK_RUN) \
	  scripts/clock_report.tcl > $(LAYOUT_DIR)/clock.log 2>&1; rc=$$?; \
	  grep '^clock:' $(LAYOUT_DIR)/clock.log || tail -5 $(LAYOUT_DIR)/clock.log; test $$rc -eq 0

clock-report-bad:
	python3 scripts/layout_faults.py --def $(FLOW_DIR)/place.def --fault unclocked --out $(LAYOUT_DIR)/unclocked.def
	$(call expect_fail,env LAYOUT=$(LAYOUT_DIR)/unclocked.def CLOCK_SDC=$(CLOCK_SDC) $(CLOCK_RUN) \
	    scripts/clock_report.tcl,$(LAYOUT_DIR)/clock_bad.log,^clock: FAIL)

# --------------------------------------------------------------
# Power by part, class and unit
# --------------------------------------------------------------

POWER_DIR     ?= $(SIGNOFF_DIR)
POWER_NETLIST ?= $(FLOW_DIR)/final.v
POWER_OUT     := $(CHECKS_DIR)/power

power-split:
	@mkdir -p $(POWER_OUT)
	@out=$(POWER_OUT)/split_$(notdir $(POWER_DIR)).txt; \
	  python3 scripts/power_split.py $(POWER_DIR) --netlist $(POWER_NETLIST) > $$out; rc=$$?; cat $$out; exit $$rc

# A table without its header, one with a short line, one with an unknown master and a report without its
# power section
power-split-bad:
	$(call expect_fail,python3 scripts/power_split.py tests/cases/power_split/header, \
	    $(LAYOUT_DIR)/power_split_header.log,^power_split: FAIL.*line 1: header)
	$(call expect_fail,python3 scripts/power_split.py tests/cases/power_split/short, \
	    $(LAYOUT_DIR)/power_split_short.log,^power_split: FAIL.*line 3: 4 fields)
	$(call expect_fail,python3 scripts/power_split.py tests/cases/power_split/unknown, \
	    $(LAYOUT_DIR)/power_split_unknown.log,^power_split: FAIL$(comma) unknown cell class)
	$(call expect_fail,python3 scripts/power_split.py tests/cases/power_split/no_power, \
	    $(LAYOUT_DIR)/power_split_no_power.log,^power_split: FAIL.*no power section)

# --------------------------------------------------------------
# Register groups by clocked and load cycles
# --------------------------------------------------------------

REGISTER_TOP    ?= 40
REGISTER_SELECT ?= ^u_config/ ^u_sequencer/ ^u_in_port/ ^u_(config|sequencer|in_port)/

# With REGISTER_VCD (make -f tools/sim.mk workload-trace) the selected groups' loads are also counted in the
# testbench's throughput window at 800 ps, whose bounds the run prints.
REGISTER_VCD    ?=
REGISTER_WINDOW ?= 3718.0 14256.4

register-activity:
	@mkdir -p $(POWER_OUT)
	@out=$(POWER_OUT)/registers_$(notdir $(POWER_DIR)).txt; \
	  python3 scripts/register_activity.py $(POWER_DIR) --netlist $(POWER_NETLIST) --top $(REGISTER_TOP) \
	    $(REGISTER_SELECT:%=--select '%') $(if $(REGISTER_VCD),--vcd $(REGISTER_VCD) --window-ns $(REGISTER_WINDOW)) \
	    > $$out; rc=$$?; cat $$out; exit $$rc

# An activity line cut short, an activity file that lacks one register's output and a VCD cut off in its header
REGISTER_CASE := tests/cases/register_activity

register-activity-bad:
	$(call expect_fail,python3 scripts/register_activity.py $(REGISTER_CASE) --netlist $(REGISTER_CASE)/netlist.v \
	    --activity $(REGISTER_CASE)/truncated.tcl, \
	    $(LAYOUT_DIR)/register_activity_truncated.log,^register_activity: FAIL.*line 9: not an activity line)
	$(call expect_fail,python3 scripts/register_activity.py $(REGISTER_CASE) --netlist $(REGISTER_CASE)/netlist.v \
	    --activity $(REGISTER_CASE)/missing.tcl, \
	    $(LAYOUT_DIR)/register_activity_missing.log,^register_activity: FAIL$(comma) no activity for u_drain/flag)
	$(call expect_fail,python3 scripts/register_activity.py $(REGISTER_CASE) --netlist $(REGISTER_CASE)/netlist.v \
	    --activity $(REGISTER_CASE)/activity.tcl --select u_drain --vcd $(REGISTER_CASE)/truncated.vcd \
	    --vcd-scope case.dut --window-ns 0 100, \
	    $(LAYOUT_DIR)/register_activity_vcd.log,^register_activity: FAIL.*ends before its definitions)

# --------------------------------------------------------------
# Repair and hold buffers by stage
# --------------------------------------------------------------

# The kit's cell LEF files give the areas of the hold-repair cells, and the memories' Liberty their input
# transition limit.
KIT_DIR       = $(FLOW_HOME)/platforms/asap7
KIT_CELL_LEF  = $(foreach vt,L R SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LIBS    = $(foreach macro,fakeram_256x128 fakeram_256x64 fakeregfile_128x64,$(KIT_DIR)/lib/NLDM/$(macro).lib)

buffer-counts:
	@mkdir -p $(LAYOUT_DIR)
	python3 scripts/buffer_counts.py $(FLOW_DIR) --lef $(KIT_CELL_LEF) > $(LAYOUT_DIR)/buffer_counts.txt; rc=$$?; \
	  cat $(LAYOUT_DIR)/buffer_counts.txt; exit $$rc

# Stage files without a component section
buffer-counts-bad:
	$(call expect_fail,python3 scripts/buffer_counts.py tests/cases/buffer_counts --lef $(KIT_CELL_LEF), \
	    $(LAYOUT_DIR)/buffer_counts_bad.log,^buffer_counts: FAIL.*no COMPONENTS section)

# --------------------------------------------------------------
# Hold-repair cells by endpoint class
# --------------------------------------------------------------

# The tables come from scripts/hold_cells.tcl (make hold-split). A table with a wrong header, and a memory
# input over its transition limit, must fail.
hold-split-bad:
	$(call expect_fail,python3 scripts/hold_split.py tests/cases/hold_split/header --flow tests/cases/hold_split/slew \
	    --lef $(KIT_CELL_LEF) --macro-lib $(MACRO_LIBS),$(LAYOUT_DIR)/hold_split_header.log,^hold_split: FAIL.*line 1: header)
	$(call expect_fail,python3 scripts/hold_split.py tests/cases/hold_split/slew --flow tests/cases/hold_split/slew \
	    --lef $(KIT_CELL_LEF) --macro-lib $(MACRO_LIBS),$(LAYOUT_DIR)/hold_split_slew.log,^hold_split: FAIL.*over the limit)

# --------------------------------------------------------------
# Registers timed in the shift mode
# --------------------------------------------------------------

# Every register data pin must be reached by a setup check under the delivered shift constraints, but for the
# spare flops and registers with a constant data input. The shift constraints of release 3.1, which hold the
# clock gates' test enables at 1, must fail.
SHIFT_SDC ?= constraints/shift.sdc

shift-timing:
	@mkdir -p $(LAYOUT_DIR)
	@LAYOUT=$(LAYOUT) SHIFT_SDC=$(SHIFT_SDC) $(CLOCK_RUN) scripts/shift_timing.tcl > $(LAYOUT_DIR)/shift_timing.log 2>&1; \
	  rc=$$?; grep '^shift_timing:' $(LAYOUT_DIR)/shift_timing.log || tail -5 $(LAYOUT_DIR)/shift_timing.log; test $$rc -eq 0

shift-timing-bad:
	$(call expect_fail,env LAYOUT=$(LAYOUT) SHIFT_SDC=tests/cases/shift_timing/gates_held.sdc $(CLOCK_RUN) \
	    scripts/shift_timing.tcl,$(LAYOUT_DIR)/shift_timing_bad.log,^shift_timing: FAIL$(comma) [0-9]+ register data pins)

# --------------------------------------------------------------
# Every check on its broken input
# --------------------------------------------------------------

# A register on a port path clocked from the root, ahead of the tree, must break the 30 ps limit. The routed
# layout and its parasitics are needed, so this run is part of the layout checks and not of checks-bad.
clock-port-bad:
	python3 scripts/layout_faults.py --def $(FLOW_DIR)/final.def --fault port_late --out $(LAYOUT_DIR)/port_late.def
	$(call expect_fail,env LAYOUT=$(LAYOUT_DIR)/port_late.def CLOCK_SDC=$(CLOCK_SDC) \
	    CLOCK_EXTRACTED=$(LAYOUT_DIR)/port_late.spef $(CLOCK_RUN) scripts/clock_report.tcl, \
	    $(LAYOUT_DIR)/clock_port_bad.log,^clock: FAIL$(comma) port register)

checks-bad: scan-check-bad reset4-bad utilization-bad slvt-bad slices-check-bad spares-check-bad clock-report-bad \
            worst-paths-bad power-split-bad register-activity-bad buffer-counts-bad hold-split-bad def-compare-bad \
            shift-timing-bad
