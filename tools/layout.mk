# ==============================================================
# layout.mk
# Spare cells to GDS
# ==============================================================

PLATFORM    = $(FLOW_HOME)/platforms/asap7
MACROS      = fakeram_256x128 fakeram_256x64 fakeregfile_128x64

# laypnr's own options. Its tree builder spends skew on data paths unless it is bounded (ps), and aims the
# leaf slew at the slow corner (ps) by -max_slew. Its setup repair on global routes sizes every cell unless
# -few_cells holds it to the failing paths. Its hold repair pads endpoints that meet the margin unless
# -hold_missed_only is given, which the ECO stage takes. Its extraction stops at a short, which the router's
# check and sign-off count anyway.
CTS_ARGS     = -max_skew 20 -max_slew 45
REPAIR_ARGS  = -few_cells
HOLD_ARGS    = -hold_missed_only
EXTRACT_ARGS = -allow_connection_faults

.PHONY: spares cts swap route rvt eco finish gds

# --------------------------------------------------------------
# Stage keys
# --------------------------------------------------------------

# The same scheme as the stages through placement: each key hashes the stage's own files and the key
# of the stage before it.
SPARES_KEY := $(call key,flow/spares.tcl,$(PLACE_KEY))
CTS_KEY    := $(call key,flow/cts.tcl flow/hold_cells.tcl flow/macro_inputs.tcl flow/corners.tcl constraints/func.sdc \
                tools/layout.mk,$(SPARES_KEY))
SWAP_KEY   := $(call key,flow/swap.tcl,$(CTS_KEY))
ROUTE_KEY  := $(call key,flow/route.tcl,$(SWAP_KEY))
RVT_KEY    := $(call key,flow/rvt.tcl,$(ROUTE_KEY))
ECO_KEY    := $(call key,flow/eco.tcl flow/macro_inputs.tcl,$(RVT_KEY))
FINISH_KEY := $(call key,flow/finish.tcl,$(ECO_KEY))
GDS_KEY    := $(call key,flow/gds.py,$(FINISH_KEY))

SPARES_DONE := $(STAMPS)/spares.$(SPARES_KEY)
CTS_DONE    := $(STAMPS)/cts.$(CTS_KEY)
SWAP_DONE   := $(STAMPS)/swap.$(SWAP_KEY)
ROUTE_DONE  := $(STAMPS)/route.$(ROUTE_KEY)
RVT_DONE    := $(STAMPS)/rvt.$(RVT_KEY)
ECO_DONE    := $(STAMPS)/eco.$(ECO_KEY)
FINISH_DONE := $(STAMPS)/finish.$(FINISH_KEY)
GDS_DONE    := $(STAMPS)/gds.$(GDS_KEY)

spares: $(SPARES_DONE)
cts: $(CTS_DONE)
swap: $(SWAP_DONE)
route: $(ROUTE_DONE)
rvt: $(RVT_DONE)
eco: $(ECO_DONE)
finish: $(FINISH_DONE)
gds: $(GDS_DONE)

# --------------------------------------------------------------
# Layout stages (laypnr)
# --------------------------------------------------------------

# $(1) stage. Each stage prints its own summary lines, which start with its name.
define run_layout
	@rm -f $(STAMPS)/$(1).*
	$(PNR_ENV) CTS_ARGS='$(CTS_ARGS)' REPAIR_ARGS='$(REPAIR_ARGS)' HOLD_ARGS='$(HOLD_ARGS)' EXTRACT_ARGS='$(EXTRACT_ARGS)' laypnr -exit flow/$(1).tcl > $(FLOW_DIR)/$(1).log 2>&1 || (tail -20 $(FLOW_DIR)/$(1).log; false)
	@grep -E '^$(1):' $(FLOW_DIR)/$(1).log
	@! grep -E '$(SDC_MISSES)' $(FLOW_DIR)/$(1).log
	@touch $@
endef

$(SPARES_DONE): $(PLACE_DONE)
	$(call run_layout,spares)

$(CTS_DONE): $(SPARES_DONE)
	$(call run_layout,cts)

$(SWAP_DONE): $(CTS_DONE)
	$(call run_layout,swap)

$(ROUTE_DONE): $(SWAP_DONE)
	$(call run_layout,route)

$(RVT_DONE): $(ROUTE_DONE)
	$(call run_layout,rvt)

$(ECO_DONE): $(RVT_DONE)
	$(call run_layout,eco)

$(FINISH_DONE): $(ECO_DONE)
	$(call run_layout,finish)

# --------------------------------------------------------------
# GDS
# --------------------------------------------------------------

$(GDS_DONE): $(FINISH_DONE)
	@rm -f $(STAMPS)/gds.*
	python3 flow/gds.py --def $(FLOW_DIR)/final.def --top $(TOP) --out $(FLOW_DIR)/final.gds \
	    --tech $(PLATFORM)/KLayout/asap7.lyt \
	    --lef $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	          $(PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	          $(MACROS:%=$(PLATFORM)/lef/%.lef) \
	    --cells $(PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM)/gds/asap7sc7p5t_28_R_220121a.gds \
	          $(PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds \
	    --blocks $(MACROS) > $(FLOW_DIR)/gds.log 2>&1 || (tail -20 $(FLOW_DIR)/gds.log; false)
	@grep '^gds:' $(FLOW_DIR)/gds.log
	@touch $@

# The views, the picture and the sign-off run read the layout; their recipes are kept apart from the stages'.
include tools/handoff.mk
