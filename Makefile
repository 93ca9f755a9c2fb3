SHELL := /bin/bash
.DEFAULT_GOAL := help

include flow/flow.mk

SIGNOFF ?= signoff
SIGNOFF_CONFIG = signoff/nutmeg_fre.toml
SIGNOFF_JOBS ?= 8
SIGNOFF_OUT = build/signoff

.PHONY: help test function early signoff
help:
	@echo "make test      the CI suite: lock, design, bench and mutants, the flow through placement, --early and the floorplan check"
	@echo "make signoff   rebuild to GDS and run the whole sign-off and the project's own checks"

# ci suite
test: function flow-place check-floorplan check-floorplan-bad early

function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/function

early: flow-place
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_place.odb -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/early
