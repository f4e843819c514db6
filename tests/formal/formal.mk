# ==============================================================
# formal.mk
# Unit proofs of release 2.1 against release 2.0
# ==============================================================

FORMAL_HOME   := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
FORMAL_BUILD  ?= build/formal
FORMAL_JOBS   ?= 4
FORMAL_BROKEN ?= tests/cases/commit_gate_late.patch
FORMAL_GOAL   := $(.DEFAULT_GOAL)

.PHONY: unit-proofs unit-proofs-bad

# One line a unit and a count; fails unless every unit is proved.
unit-proofs:
	python3 $(FORMAL_HOME)/unit_proofs.py --build $(FORMAL_BUILD) --jobs $(FORMAL_JOBS)

# The same proof of a broken copy of one unit, which passes only on a counterexample.
unit-proofs-bad:
	python3 $(FORMAL_HOME)/unit_proofs.py --build $(FORMAL_BUILD) --jobs $(FORMAL_JOBS) --broken $(FORMAL_BROKEN)

# an including makefile keeps its own default target
ifneq ($(FORMAL_GOAL),)
.DEFAULT_GOAL := $(FORMAL_GOAL)
endif
