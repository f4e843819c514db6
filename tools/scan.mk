# ==============================================================
# scan.mk
# Scan shift simulation of the netlist (Poppy)
# ==============================================================

FLOW_DIR      ?= build/flow
CHECKS_DIR    ?= build/checks
SCAN_DIR      := $(CHECKS_DIR)/scan
SCAN_NETLIST  ?= $(FLOW_DIR)/place.v
SCAN_MACROS   := tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv rtl/macros/fakeregfile_128x64.sv
SCAN_FLAGS    := --top scan_shift_tb --timescale 1ns/1ps --seed 1 --threads 4 --build-threads 4 -nospecify

.PHONY: scan-check scan-check-bad

# Chain trace and flush of one netlist. $(1) netlist, $(2) run folder. The trace reads the pin directions of the
# models made from the Liberty. The flush runs in four states from X on the kit's own cell models, with their
# specify blocks off because no delays are annotated. The trace and the flush each leave their exit code, so a
# broken chain shows in both reports.
define scan_flush
	@rm -rf $(2) && mkdir -p $(2)
	@python3 scripts/cell_models.py --netlist $(1) --out $(2)/cells.v --have $(SCAN_MACROS)
	@python3 scripts/kit_cells.py --netlist $(1) --out $(2)/kit_cells.v
	@python3 scripts/scan_chains.py --netlist $(1) --models $(2)/cells.v $(SCAN_MACROS) --header $(2)/chains.svh \
	    --list $(2)/chains.txt > $(2)/trace.log 2>&1; echo $$? > $(2)/trace.rc; cat $(2)/trace.log
	@timeout 120 poppy sim $(SCAN_FLAGS) --cache $(2)/poppy -I $(2) $(2)/kit_cells.v $(SCAN_MACROS) $(1) \
	    scripts/scan_shift_tb.sv > $(2)/sim.log 2>&1; echo $$? > $(2)/sim.rc; \
	  sed -n '/^ *chain .*checked/,$$p' $(2)/sim.log | grep -v '^ *Time:'; test -s $(2)/sim.log
endef

scan-check:
	$(call scan_flush,$(SCAN_NETLIST),$(SCAN_DIR)/design)
	@test "$$(cat $(SCAN_DIR)/design/trace.rc)" = 0 && test "$$(cat $(SCAN_DIR)/design/sim.rc)" = 0 \
	  && grep -q '^SCAN PASS' $(SCAN_DIR)/design/sim.log

# --------------------------------------------------------------
# Broken netlists
# --------------------------------------------------------------

# cut.v ties one scan input of chain 5 low, swap.v crosses chains 3 and 7. Each must fail the trace and the flush.
scan-check-bad:
	@mkdir -p $(SCAN_DIR)/faults
	@python3 scripts/cell_models.py --netlist $(SCAN_NETLIST) --out $(SCAN_DIR)/faults/cells.v --have $(SCAN_MACROS)
	python3 scripts/scan_faults.py --netlist $(SCAN_NETLIST) --models $(SCAN_DIR)/faults/cells.v $(SCAN_MACROS) \
	    --out $(SCAN_DIR)/faults
	$(call scan_flush,$(SCAN_DIR)/faults/cut.v,$(SCAN_DIR)/cut)
	$(call scan_flush,$(SCAN_DIR)/faults/swap.v,$(SCAN_DIR)/swap)
	@for fault in cut swap; do \
	  test "$$(cat $(SCAN_DIR)/$$fault/trace.rc)" != 0 && test "$$(cat $(SCAN_DIR)/$$fault/sim.rc)" != 0 \
	    && grep -q 'SCAN FAIL' $(SCAN_DIR)/$$fault/sim.log \
	    && echo "scan-check-bad: $$fault.v failed the trace and the flush" \
	    || { echo "scan-check-bad: $$fault.v was not caught"; exit 1; }; \
	done
