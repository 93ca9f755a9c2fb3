SHELL := /bin/bash
.DEFAULT_GOAL := help

include flow/flow.mk
include scripts/checks.mk
include eco/eco1.mk
include scripts/worst_paths.mk

SIGNOFF ?= signoff
SIGNOFF_CONFIG = signoff/nutmeg_fre.toml
SIGNOFF_JOBS ?= 8
SIGNOFF_OUT = build/signoff

.PHONY: help test function early signoff signoff-run own-checks
help:
	@echo "make test      the CI suite: lock, design, bench, mutants and coverage, the flow through placement, --early and the floorplan check"
	@echo "make signoff   rebuild to GDS, ECO 1 included, and sign off both levels with the project's own checks"
	@echo "make handoff   GDS, abstract, SS and FF timing views, netlist, SPEF, SDC and pin orders in build/handoff"

# ci suite
# The function checks of both levels (the released block and ECO 1) and the
# flow through placement share no files, so they run side by side; the floorplan checks and --early need the placement.
.PHONY: test-flow
test:
	$(MAKE) -j 3 function function-eco1 test-flow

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

# full sign-off of both levels, the released block and ECO 1
# The two sign-off runs and both sets of own checks all run side by side,
# whatever fails first, and the target fails if any of them did. Each run
# takes SIGNOFF_JOBS cores; SIGNOFF_FLAGS=--release holds both to the
# release bars.
.PHONY: signoff-run-eco1 own-checks-eco1 function-eco1
signoff: flow-final eco1 eco1-src
	$(MAKE) -k -j 4 signoff-run signoff-run-eco1 own-checks own-checks-eco1

signoff-run:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/nutmeg_fre

SIGNOFF_ECO1_CONFIG = signoff/nutmeg_fre_eco1.toml

signoff-run-eco1:
	$(SIGNOFF) run $(SIGNOFF_ECO1_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/nutmeg_fre_eco1

own-checks-eco1:
	$(MAKE) -k checks CHECK_RESULTS=$(ECO1_RESULTS) CHECK_WORK=$(CURDIR)/build/checks_eco1 \
		CHECK_RTL=$(ECO1_SRC)/rtl POWER_SOURCES=$(ECO1_SRC)

function-eco1: eco1-src
	$(SIGNOFF) run $(SIGNOFF_ECO1_CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) \
		--out $(SIGNOFF_OUT)/function_eco1

own-checks: checks
