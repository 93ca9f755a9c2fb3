# hand-off views
# handoff builds the layout first, and handoff-views reads the results in
# HANDOFF_RESULTS as they stand (6_final.odb, .spef, .gds and .v), so that
# another run's database can be handed off.
HANDOFF ?= $(NUTMEG_ROOT)/build/handoff
HANDOFF_RESULTS ?= $(ECO_RESULTS)
HANDOFF_WORK ?= $(FLOW_WORK)/handoff
HANDOFF_CONFIG ?= $(NUTMEG_ROOT)/signoff/nutmeg_fre.toml
HANDOFF_SIGNOFF ?= $(NUTMEG_ROOT)/build/signoff/nutmeg_fre/report.json

HANDOFF_VIEWS = nutmeg_fre.gds nutmeg_fre.lef nutmeg_fre.v \
	nutmeg_fre_slow.lib nutmeg_fre_fast.lib nutmeg_fre_slow_early.lib nutmeg_fre_fast_early.lib \
	nutmeg_fre_slow_nominal.tsv nutmeg_fre_fast_nominal.tsv nutmeg_fre_slow_target.tsv nutmeg_fre_fast_target.tsv \
	nutmeg_fre_slow_top.tsv nutmeg_fre_fast_top.tsv nutmeg_fre_slow.spef nutmeg_fre_fast.spef \
	nutmeg_fre_func_slow.sdc nutmeg_fre_func_fast.sdc nutmeg_fre_shift_slow.sdc nutmeg_fre_shift_fast.sdc \
	nutmeg_fre_func_slow_arrival.tsv nutmeg_fre_func_fast_arrival.tsv \
	nutmeg_fre_shift_slow_arrival.tsv nutmeg_fre_shift_fast_arrival.tsv \
	pins_west.txt pins_east.txt
HANDOFF_SESSION = FLOW_VARS=$(FLOW_OBJECTS)/vars.tcl NUTMEG_ROOT=$(NUTMEG_ROOT) \
	HANDOFF_DB=$(HANDOFF_RESULTS)/6_final.odb HANDOFF_SPEF=$(HANDOFF_RESULTS)/6_final.spef HANDOFF_OUT=$(HANDOFF) \
	$(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) $(NUTMEG_FLOW)/handoff.tcl
STA ?= sta
HANDOFF_TOP = FLOW_VARS=$(FLOW_OBJECTS)/vars.tcl NUTMEG_ROOT=$(NUTMEG_ROOT) HANDOFF_OUT=$(HANDOFF) \
	$(STA) -no_init -no_splash -exit -threads $(FLOW_THREADS) $(NUTMEG_FLOW)/handoff_top.tcl

.PHONY: handoff handoff-views
handoff: flow-final
	$(MAKE) handoff-views

# The platform has one set of extraction rules, so the slow and the fast
# SPEF are the same extraction of the routed block.
handoff-views:
	$(ORFS) vars
	mkdir -p $(HANDOFF)
	rm -f $(addprefix $(HANDOFF)/,$(HANDOFF_VIEWS))
	for corner in slow fast; do \
		for mode in abstract func shift; do \
			HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner $(HANDOFF_SESSION) || exit 1; \
		done; \
	done
	HANDOFF_CORNER=slow $(HANDOFF_TOP)
	HANDOFF_CORNER=fast $(HANDOFF_TOP)
	for corner in slow fast; do \
		python3 $(NUTMEG_FLOW)/model_derate.py $(HANDOFF)/nutmeg_fre_$$corner.lib \
			$(HANDOFF)/nutmeg_fre_$${corner}_nominal.tsv $(HANDOFF)/nutmeg_fre_$${corner}_target.tsv \
			$(HANDOFF)/nutmeg_fre_$${corner}_top.tsv $(HANDOFF)/nutmeg_fre_$${corner}_early.lib || exit 1; \
	done
	cp $(HANDOFF_RESULTS)/6_final.gds $(HANDOFF)/nutmeg_fre.gds
	cp $(HANDOFF_RESULTS)/6_final.v $(HANDOFF)/nutmeg_fre.v
	cp $(HANDOFF_RESULTS)/6_final.spef $(HANDOFF)/nutmeg_fre_slow.spef
	cp $(HANDOFF_RESULTS)/6_final.spef $(HANDOFF)/nutmeg_fre_fast.spef
	cp $(NUTMEG_FLOW)/pins_west.txt $(NUTMEG_FLOW)/pins_east.txt $(HANDOFF)/

# read-back
# handoff-check reads every view as the chip's integrator would and holds the
# ports' timing to the sign-off's own figures in HANDOFF_SIGNOFF.
# handoff-check-bad feeds each of its checks a broken view, and its timing
# cases take the flat figures that handoff-check left in HANDOFF_WORK.
HANDOFF_CHECK_ENV = FLOW_VARS=$(FLOW_OBJECTS)/vars.tcl OPENROAD=$(OPENROAD)
HANDOFF_CHECK_ARGS = --database $(HANDOFF_RESULTS)/6_final.odb --spef $(HANDOFF_RESULTS)/6_final.spef \
	--config $(HANDOFF_CONFIG) --signoff $(HANDOFF_SIGNOFF)

.PHONY: handoff-check handoff-check-bad
handoff-check:
	$(ORFS) vars
	$(HANDOFF_CHECK_ENV) python3 $(NUTMEG_ROOT)/scripts/handoff_check.py \
		--views $(HANDOFF) --work $(HANDOFF_WORK)/check $(HANDOFF_CHECK_ARGS)

handoff-check-bad:
	$(ORFS) vars
	$(HANDOFF_CHECK_ENV) python3 $(NUTMEG_ROOT)/tests/cases/handoff_bad.py \
		--views $(HANDOFF) --work $(HANDOFF_WORK)/bad --good $(HANDOFF_WORK)/check -- $(HANDOFF_CHECK_ARGS)
