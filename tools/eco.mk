# ==============================================================
# eco.mk
# Release 1.2 change: layout stage and GDS (laypnr)
# ==============================================================

# The stage reads the final layout of release 1.1, so its key follows that of the GDS stage.
ECO_LAYOUT_KEY  := $(call key,flow/eco_clear_error.tcl flow/def_splice.py tools/eco.mk,$(GDS_KEY))
ECO_LAYOUT_DONE := $(ECO_LAYOUT)/stamps/layout.$(ECO_LAYOUT_KEY)

$(ECO_LAYOUT_DONE): $(GDS_DONE)
	@rm -rf $(ECO_LAYOUT) && mkdir -p $(ECO_LAYOUT)/stamps
	$(PNR_ENV) ECO_DIR=$(ECO_LAYOUT) EXTRACT_ARGS='$(EXTRACT_ARGS)' laypnr -exit flow/eco_clear_error.tcl \
	    > $(ECO_LAYOUT)/eco.log 2>&1 || (tail -20 $(ECO_LAYOUT)/eco.log; false)
	@grep -E '^eco:' $(ECO_LAYOUT)/eco.log
	@grep -q '^eco: .* router violations 0, layout violations 0, antenna violations 0' $(ECO_LAYOUT)/eco.log \
	  || (echo "eco: the changed layout has violations"; false)
	python3 flow/gds.py --def $(ECO_LAYOUT)/final.def --top $(TOP) --out $(ECO_LAYOUT)/final.gds \
	    --tech $(PLATFORM)/KLayout/asap7.lyt \
	    --lef $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	          $(PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(MACROS:%=$(PLATFORM)/lef/%.lef) \
	    --cells $(PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM)/gds/asap7sc7p5t_28_R_220121a.gds \
	    --blocks $(MACROS) > $(ECO_LAYOUT)/gds.log 2>&1 || (tail -20 $(ECO_LAYOUT)/gds.log; false)
	@grep '^gds:' $(ECO_LAYOUT)/gds.log
	cp $(FLOW_DIR)/slices.txt $(ECO_LAYOUT)/slices.txt
	@touch $@
