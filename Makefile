SHELL := /bin/bash
.DEFAULT_GOAL := help

include flow/flow.mk
include scripts/checks.mk
include scripts/bench_bad.mk
include scripts/worst_paths.mk

SIGNOFF ?= signoff
SIGNOFF_CONFIG = signoff/nutmeg_fre.toml
SIGNOFF_JOBS ?= 8
SIGNOFF_OUT = build/signoff

.PHONY: help test function early signoff signoff-run own-checks
help:
	@echo "make test      the CI suite: lock, design, bench, mutants and coverage, the flow through placement, --early and the floorplan check, the crossing hold check"
	@echo "make signoff   rebuild to GDS and sign off with the project's own checks"
	@echo "make handoff   GDS, abstract, SS and FF timing views, netlist, SPEF, SDC and pin orders in build/handoff"

# ci suite
# The function checks and the flow through placement share no files, so they
# run side by side; the floorplan checks and --early need the placement.
.PHONY: test-flow
test:
	$(MAKE) -j 2 function test-flow
	$(MAKE) -j 1 check-crossing-hold check-crossing-hold-bad

# The suite places in a variant of its own, ci, without timing-driven global
# placement: the timing-driven placer's repair calls took 13 of the suite's
# 35 minutes. The released flow (base) places timing-driven.
CI_FLOW = FLOW_VARIANT=ci GPL_TIMING_DRIVEN=0

test-flow:
	$(MAKE) -j 1 $(CI_FLOW) flow-place
	$(MAKE) -j 1 $(CI_FLOW) check-floorplan check-floorplan-bad check-flow-checks early

function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/function

early: flow-place
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_place.odb -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/early

# full sign-off: the whole signoff run and the project's own checks side by
# side, whatever fails first; the target fails if either did.
# SIGNOFF_FLAGS=--release holds the run to the release bars.
signoff: flow-final
	$(MAKE) -k -j 2 signoff-run own-checks

signoff-run:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/nutmeg_fre

own-checks: checks
