# ==============================================================
# reset4.mk
# Four-state reset simulation of the RTL (Poppy)
# ==============================================================

CHECKS_DIR    ?= build/checks
RESET4_DIR    := $(CHECKS_DIR)/reset4
RESET4_MODELS := tb/models/ICGx2_ASAP7_75t_L.sv tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv \
                 rtl/macros/fakeregfile_128x64.sv
RESET4_FLAGS  := --top reset_x_tb --timescale 1ps/1ps --seed 1 --threads 1 --build-threads 4
RESET4_CASE   ?= tests/cases/restart
RESET4_FILES  ?= rtl/files.f

# The broken copy of the top level loses the reset of status_error.
RESET4_BREAK  := /status_error <= 1'b0;/d

.PHONY: reset4 reset4-bad

# $(1) file list, $(2) run folder
define reset4_run
	@mkdir -p $(2)
	@timeout 120 poppy sim $(RESET4_FLAGS) --cache $(2)/poppy -f $(1) $(RESET4_MODELS) scripts/reset_x_tb.sv \
	    +case=$(RESET4_CASE) > $(2)/sim.log 2>&1; echo $$? > $(2)/sim.rc; \
	  sed -n '/^reset4:/,$$p' $(2)/sim.log | grep -v '^ *Time:'; test -s $(2)/sim.log
endef

reset4:
	$(call reset4_run,$(RESET4_FILES),$(RESET4_DIR)/design)
	@test "$$(cat $(RESET4_DIR)/design/sim.rc)" = 0 && grep -q '^RESET4 PASS' $(RESET4_DIR)/design/sim.log

reset4-bad:
	@mkdir -p $(RESET4_DIR)/broken
	sed -e "$(RESET4_BREAK)" rtl/saltarello_dnr.sv > $(RESET4_DIR)/broken/saltarello_dnr.sv
	@! cmp -s rtl/saltarello_dnr.sv $(RESET4_DIR)/broken/saltarello_dnr.sv || (echo "reset4-bad: the edit matched nothing"; exit 1)
	sed -e 's:^rtl/saltarello_dnr.sv$$:$(RESET4_DIR)/broken/saltarello_dnr.sv:' rtl/files.f > $(RESET4_DIR)/broken/files.f
	$(call reset4_run,$(RESET4_DIR)/broken/files.f,$(RESET4_DIR)/broken)
	@test "$$(cat $(RESET4_DIR)/broken/sim.rc)" != 0 \
	  && awk '$$1 == "status_error" && $$6 >= 0 { found = 1 } END { exit !found }' $(RESET4_DIR)/broken/sim.log \
	  && echo "reset4-bad: status_error without reset was caught" \
	  || { echo "reset4-bad: status_error without reset was not caught"; exit 1; }
