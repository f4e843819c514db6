# ==============================================================
# layout.mk
# Clock tree to GDS, views and sign-off run
# ==============================================================

PLATFORM    = $(FLOW_HOME)/platforms/asap7
VIEWS_DIR   = build/views
SIGNOFF_DIR = build/signoff/$(TOP)
MACROS      = fakeram_256x128 fakeram_256x64 fakeregfile_128x64

# laypnr's own options. Its tree builder spends skew on data paths unless it is bounded (ps), and its
# extraction stops at a short, which the router's check and sign-off count anyway.
CTS_ARGS     = -max_skew 20
EXTRACT_ARGS = -allow_connection_faults

.PHONY: cts route eco finish gds views signoff signoff-run layout-picture layout-checks

# --------------------------------------------------------------
# Stage keys
# --------------------------------------------------------------

# The same scheme as the stages through placement: each key hashes the stage's own files and the key
# of the stage before it.
CTS_KEY    := $(call key,flow/cts.tcl flow/corners.tcl constraints/func.sdc tools/layout.mk,$(PLACE_KEY))
ROUTE_KEY  := $(call key,flow/route.tcl,$(CTS_KEY))
ECO_KEY    := $(call key,flow/eco.tcl,$(ROUTE_KEY))
FINISH_KEY := $(call key,flow/finish.tcl,$(ECO_KEY))
GDS_KEY    := $(call key,flow/gds.py,$(FINISH_KEY))
VIEWS_KEY  := $(call key,flow/views.tcl,$(GDS_KEY))

CTS_DONE    := $(STAMPS)/cts.$(CTS_KEY)
ROUTE_DONE  := $(STAMPS)/route.$(ROUTE_KEY)
ECO_DONE    := $(STAMPS)/eco.$(ECO_KEY)
FINISH_DONE := $(STAMPS)/finish.$(FINISH_KEY)
GDS_DONE    := $(STAMPS)/gds.$(GDS_KEY)
VIEWS_DONE  := $(STAMPS)/views.$(VIEWS_KEY)

cts: $(CTS_DONE)
route: $(ROUTE_DONE)
eco: $(ECO_DONE)
finish: $(FINISH_DONE)
gds: $(GDS_DONE)
views: $(VIEWS_DONE)

# --------------------------------------------------------------
# Layout stages (laypnr)
# --------------------------------------------------------------

# $(1) stage. Each stage prints its own summary lines, which start with its name.
define run_layout
	@rm -f $(STAMPS)/$(1).*
	$(PNR_ENV) CTS_ARGS='$(CTS_ARGS)' EXTRACT_ARGS='$(EXTRACT_ARGS)' laypnr -exit flow/$(1).tcl > $(FLOW_DIR)/$(1).log 2>&1 || (tail -20 $(FLOW_DIR)/$(1).log; false)
	@grep -E '^$(1):' $(FLOW_DIR)/$(1).log
	@! grep -E '$(SDC_MISSES)' $(FLOW_DIR)/$(1).log
	@touch $@
endef

$(CTS_DONE): $(PLACE_DONE)
	$(call run_layout,cts)

$(ROUTE_DONE): $(CTS_DONE)
	$(call run_layout,route)

$(ECO_DONE): $(ROUTE_DONE)
	$(call run_layout,eco)

$(FINISH_DONE): $(ECO_DONE)
	$(call run_layout,finish)

# --------------------------------------------------------------
# GDS and views
# --------------------------------------------------------------

$(GDS_DONE): $(FINISH_DONE)
	@rm -f $(STAMPS)/gds.*
	python3 flow/gds.py --def $(FLOW_DIR)/final.def --top $(TOP) --out $(FLOW_DIR)/final.gds \
	    --tech $(PLATFORM)/KLayout/asap7.lyt \
	    --lef $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	          $(PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(MACROS:%=$(PLATFORM)/lef/%.lef) \
	    --cells $(PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM)/gds/asap7sc7p5t_28_R_220121a.gds \
	    --blocks $(MACROS) > $(FLOW_DIR)/gds.log 2>&1 || (tail -20 $(FLOW_DIR)/gds.log; false)
	@grep '^gds:' $(FLOW_DIR)/gds.log
	@touch $@

$(VIEWS_DONE): $(GDS_DONE)
	@rm -f $(STAMPS)/views.* && rm -rf $(VIEWS_DIR) && mkdir -p $(VIEWS_DIR)
	for corner in SS TT FF; do \
	  $(PNR_ENV) VIEW_CORNER=$$corner VIEWS_DIR=$(VIEWS_DIR) laypnr -exit flow/views.tcl \
	    > $(FLOW_DIR)/views_$$corner.log 2>&1 || { tail -20 $(FLOW_DIR)/views_$$corner.log; exit 1; }; \
	  grep '^views:' $(FLOW_DIR)/views_$$corner.log; \
	done
	cp $(FLOW_DIR)/final.gds $(VIEWS_DIR)/$(TOP).gds
	@touch $@

# Floorplan picture from the final DEF and the bit-slice sites, for the README. RUN names the run in its
# title (make layout-picture RUN=R05).
PYTHON_EXE ?= python3

layout-picture: $(FINISH_DONE)
	$(PYTHON_EXE) flow/picture.py $(FLOW_DIR) --out doc/layout.png $(if $(RUN),--run $(RUN))

# --------------------------------------------------------------
# Sign-off
# --------------------------------------------------------------

# The project's own checks on the final layout and netlist. The variables below reach the checks' own
# targets, which run as prerequisites.
layout-checks: LAYOUT       = $(FLOW_DIR)/final.def
layout-checks: CLOCK_SPEF   = $(FLOW_DIR)/final.spef
layout-checks: SCAN_NETLIST = $(FLOW_DIR)/final.v
layout-checks: $(FINISH_DONE) utilization slvt slices-check clock-report clock-port-bad scan-check reset4 eq-final

# The whole run takes about 20 minutes and up to 36 GB, so nothing else large runs beside it. Its exit
# code is kept until the project's own checks have run too.
signoff-run: $(GDS_DONE)
	signoff run signoff/$(TOP).toml -j 4 --out $(SIGNOFF_DIR) > $(FLOW_DIR)/signoff.log 2>&1; \
	  echo $$? > $(FLOW_DIR)/signoff.rc; tail -40 $(FLOW_DIR)/signoff.log

signoff: signoff-run layout-checks
	@exit $$(cat $(FLOW_DIR)/signoff.rc)
