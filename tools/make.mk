# ==============================================================
# make.mk
# Tool command lines of the flow
# ==============================================================

PNR_ENV = FLOW_DIR=$(FLOW_DIR) FLOW_SDC=constraints/func.sdc FLOW_THREADS=$(THREADS) \
          FLOW_NETLIST=$(FLOW_DIR)/synth/synth.v

# Warnings of the timer on a constraint that names nothing
SDC_MISSES = WARNING STA-[0-9]+\].*not found|STA-0471\]

# --------------------------------------------------------------
# Synthesis (gatesyn)
# --------------------------------------------------------------

define run_synth
	gatesyn tools/synth.tcl $(FLOW_DIR)/synth $(FILE_LIST) constraints/func.sdc $(THREADS) \
	    > $(FLOW_DIR)/synth/synth.log 2>&1 || (tail -20 $(FLOW_DIR)/synth/synth.log; false)
	@grep -E 'FLOW-040' $(FLOW_DIR)/synth/synth.log
endef

# --------------------------------------------------------------
# Floorplan and placement (laypnr)
# --------------------------------------------------------------

define run_floorplan
	$(PNR_ENV) laypnr -exit flow/floorplan.tcl > $(FLOW_DIR)/floorplan.log 2>&1 \
	    || (tail -20 $(FLOW_DIR)/floorplan.log; false)
	@grep -E '^floorplan:|^scan:' $(FLOW_DIR)/floorplan.log
	@! grep -E '$(SDC_MISSES)|PSM-9098' $(FLOW_DIR)/floorplan.log
endef

define run_place
	$(PNR_ENV) laypnr -exit flow/place.tcl > $(FLOW_DIR)/place.log 2>&1 \
	    || (tail -20 $(FLOW_DIR)/place.log; false)
	@grep -E '^slices:|^placed:' $(FLOW_DIR)/place.log
	@! grep -E '$(SDC_MISSES)|PSM-9098' $(FLOW_DIR)/place.log
endef

# The floorplan with its pins placed anew in the outline's regions, into the folder $(1)
define run_pin_regions
	$(PNR_ENV) FLOW_DIR=$(1) FLOW_PIN_REGIONS=1 laypnr -exit flow/floorplan.tcl > $(1)/floorplan.log 2>&1 \
	    || (tail -20 $(1)/floorplan.log; false)
	@grep -E '^floorplan:' $(1)/floorplan.log
endef

# --------------------------------------------------------------
# Equivalence (eqcheck)
# --------------------------------------------------------------

# eqcheck refuses paths through the build link and inputs in its own folder, so it runs in the real folder
# with its inputs one level below.
# $(1) netlist, $(2) folder name under the flow folder
define run_eq
	rm -rf $(FLOW_DIR)/$(2) && mkdir -p $(FLOW_DIR)/$(2)/in
	gatesyn ref --top $(TOP) $(foreach lib,$(EQ_LIBS),--lib $(lib)) --blackbox fakeregfile_128x64 \
	    --remove-port scan_out --findings $(realpath $(FLOW_DIR))/$(2)/in/findings.txt \
	    -o $(realpath $(FLOW_DIR))/$(2)/in/ref.v \
	    $(filter-out rtl/macros/%,$(RTL_FILES)) > $(FLOW_DIR)/$(2)/ref.log 2>&1 || (tail -20 $(FLOW_DIR)/$(2)/ref.log; false)
	cp -r $(FLOW_DIR)/synth/stages $(realpath $(FLOW_DIR))/$(2)/in/stages
	python3 tools/eq_job.py --netlist $(1) --out $(realpath $(FLOW_DIR))/$(2) --top $(TOP) --threads $(THREADS) \
	    --findings $(realpath $(FLOW_DIR))/$(2)/in/findings.txt $(EQ_LIBS)
	cd $(realpath $(FLOW_DIR))/$(2) && eqcheck --config job.yaml > eq.log 2>&1 || (tail -30 eq.log; false)
	@tail -5 $(FLOW_DIR)/$(2)/eq.log
endef

EQ_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,INVBUF_$(vt)_SS_nldm_220122.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
              AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib, \
              $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group))) \
          $(foreach macro,fakeram_256x128 fakeram_256x64 fakeregfile_128x64,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)

# --------------------------------------------------------------
# Synthesized netlist against the one of the RTL freeze (gatesyn, eqcheck)
# --------------------------------------------------------------

# The freeze's RTL is taken from git and synthesized with today's script and constraints. Its netlist is the
# reference, so the proof pairs registers freely (no stage hints) and checks that the RTL changes since the
# freeze left the function alone.
FREEZE_COMMIT ?= 43c8179
FREEZE_DIR     = $(FLOW_DIR)/freeze

define run_eq_freeze
	rm -rf $(FREEZE_DIR) && mkdir -p $(FREEZE_DIR)/synth $(FREEZE_DIR)/eq/in
	git archive $(FREEZE_COMMIT) rtl | tar -x -C $(FREEZE_DIR)
	sed 's:^rtl/:$(FREEZE_DIR)/rtl/:' $(FREEZE_DIR)/rtl/files.f > $(FREEZE_DIR)/files.f
	gatesyn tools/synth.tcl $(FREEZE_DIR)/synth $(FREEZE_DIR)/files.f constraints/func.sdc $(THREADS) \
	    > $(FREEZE_DIR)/synth/synth.log 2>&1 || (tail -20 $(FREEZE_DIR)/synth/synth.log; false)
	gatesyn ref --top $(TOP) $(foreach lib,$(EQ_LIBS),--lib $(lib)) --blackbox fakeregfile_128x64 \
	    --remove-port scan_out --findings $$(realpath $(FREEZE_DIR))/eq/in/findings.txt \
	    -o $$(realpath $(FREEZE_DIR))/eq/in/ref.v $(FREEZE_DIR)/synth/synth.v \
	    > $(FREEZE_DIR)/eq/ref.log 2>&1 || (tail -20 $(FREEZE_DIR)/eq/ref.log; false)
	python3 tools/eq_job.py --netlist $(1) --out $$(realpath $(FREEZE_DIR))/eq --top $(TOP) --threads $(THREADS) \
	    --findings $$(realpath $(FREEZE_DIR))/eq/in/findings.txt --no-hints $(EQ_LIBS)
	cd $$(realpath $(FREEZE_DIR))/eq && eqcheck --config job.yaml > eq.log 2>&1 || (tail -30 eq.log; false)
	@grep -o 'Verdict: [A-Z-]*' $(FREEZE_DIR)/eq/eq.log
endef
