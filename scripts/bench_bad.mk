# Broken copies of the RTL (tests/bench_cases), each of which the bench must
# fail with the line named in its patch ("bench: ..."). Each copy is built and
# run in turn, since one Verilator build already takes four cores. A patch
# may name its bench run in a line "run: +test=..."; the default is
# BENCH_BAD_RUN.

BENCH_BAD_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BENCH_BAD_WORK = $(BENCH_BAD_ROOT)/build/bench_bad
BENCH_BAD_CASES = $(sort $(wildcard $(BENCH_BAD_ROOT)/tests/bench_cases/*.patch))
BENCH_BAD_RUN = +test=ring,thresholds
BENCH_BAD_PERIOD = 0.941
BENCH_BAD_LIBS = $(wildcard $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_2*.lib*)
BENCH_BAD_VERILATOR = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	-Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
	--output-split-cfuncs 1000 -j 4 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --top-module nutmeg_fre_tb

.PHONY: bench-bad
bench-bad:
	@status=0; \
	command -v verilator > /dev/null || { echo "bench-bad: FAIL missing tool verilator"; exit 1; }; \
	[ -n "$(BENCH_BAD_CASES)" ] || { echo "bench-bad: FAIL no broken copies in tests/bench_cases"; exit 1; }; \
	[ -n "$(BENCH_BAD_LIBS)" ] || { echo "bench-bad: FAIL no sequential Liberty for the clock-gate cell"; exit 1; }; \
	mkdir -p $(BENCH_BAD_WORK); \
	$(or $(PYTHON),python3) $(BENCH_BAD_ROOT)/scripts/liberty_models.py $(BENCH_BAD_WORK)/cells.v $(BENCH_BAD_LIBS) || \
		{ echo "bench-bad: FAIL no cell models"; exit 1; }; \
	for patch in $(BENCH_BAD_CASES); do \
		case=$$(basename $$patch .patch); \
		dir=$(BENCH_BAD_WORK)/$$case; \
		want=$$(sed -n 's/^bench: //p' $$patch | head -1); \
		run=$$(sed -n 's/^run: //p' $$patch | head -1); \
		[ -n "$$run" ] || run="$(BENCH_BAD_RUN)"; \
		if [ -z "$$want" ]; then echo "bench-bad: FAIL $$case names no bench line"; status=1; continue; fi; \
		rm -rf $$dir; \
		mkdir -p $$dir; \
		cp -r $(BENCH_BAD_ROOT)/rtl $(BENCH_BAD_ROOT)/model $(BENCH_BAD_ROOT)/tb $$dir/; \
		if ! patch --no-backup-if-mismatch -p1 -d $$dir < $$patch > $$dir/patch.log 2>&1; then \
			echo "bench-bad: FAIL $$case does not apply, see $$dir/patch.log"; status=1; continue; fi; \
		if ! $(BENCH_BAD_VERILATOR) --Mdir $$dir/obj -o bench $(BENCH_BAD_WORK)/cells.v $$dir/rtl/macros/*.v \
			$$dir/rtl/*.v $$dir/model/nutmeg_fre_model.sv $$dir/tb/nutmeg_fre_tb.sv > $$dir/build.log 2>&1; then \
			echo "bench-bad: FAIL $$case did not build, see $$dir/build.log"; status=1; continue; fi; \
		(cd $(BENCH_BAD_ROOT) && timeout 600 $$dir/obj/bench +verilator+seed+1 $$run \
			+period_ns=$(BENCH_BAD_PERIOD)) > $$dir/run.log 2>&1; \
		grep -m 3 '^ERROR' $$dir/run.log | sed "s/^/  $$case: /"; \
		grep -m 1 '^BENCH' $$dir/run.log | sed "s/^/  $$case: /"; \
		if grep -q '^BENCH PASS' $$dir/run.log; then \
			echo "bench-bad: FAIL $$case passed the bench"; status=1; \
		elif ! grep -q '^BENCH FAIL' $$dir/run.log; then \
			echo "bench-bad: FAIL $$case ended without a verdict, see $$dir/run.log"; status=1; \
		elif ! grep -qF "$$want" $$dir/run.log; then \
			echo "bench-bad: FAIL $$case failed, but without \"$$want\""; status=1; \
		else \
			echo "bench-bad: $$case failed as expected: $$want"; fi; \
	done; \
	[ $$status -eq 0 ] && echo "bench-bad: PASS every broken copy failed the bench"; \
	exit $$status
