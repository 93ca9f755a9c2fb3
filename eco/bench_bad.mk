# Broken copies of the patched RTL, each of which the patched bench must fail
# with the line named in its patch ("bench: ..."). Each copy is built and run
# in turn, since one Verilator build already takes four cores.

ECO1_BAD_WORK = $(ECO1_WORK)/bad
ECO1_BAD_CASES = $(sort $(wildcard $(ECO1_ROOT)/eco/cases/*.patch))
ECO1_BAD_RUN = +test=ring,thresholds
ECO1_BAD_PERIOD = 0.941
ECO1_BAD_LIBS = $(wildcard $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_2*.lib*)
ECO1_BAD_VERILATOR = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	-Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
	--output-split-cfuncs 1000 -j 4 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --top-module nutmeg_fre_tb

.PHONY: eco1-bench-bad
eco1-bench-bad: $(ECO1_SRC)/.patched
	@status=0; \
	command -v verilator > /dev/null || { echo "eco1-bench-bad: FAIL missing tool verilator"; exit 1; }; \
	[ -n "$(ECO1_BAD_CASES)" ] || { echo "eco1-bench-bad: FAIL no broken copies in eco/cases"; exit 1; }; \
	[ -n "$(ECO1_BAD_LIBS)" ] || { echo "eco1-bench-bad: FAIL no sequential Liberty for the clock-gate cell"; exit 1; }; \
	mkdir -p $(ECO1_BAD_WORK); \
	$(or $(PYTHON),python3) $(ECO1_ROOT)/scripts/liberty_models.py $(ECO1_BAD_WORK)/cells.v $(ECO1_BAD_LIBS) || \
		{ echo "eco1-bench-bad: FAIL no cell models"; exit 1; }; \
	for patch in $(ECO1_BAD_CASES); do \
		case=$$(basename $$patch .patch); \
		dir=$(ECO1_BAD_WORK)/$$case; \
		want=$$(sed -n 's/^bench: //p' $$patch | head -1); \
		if [ -z "$$want" ]; then echo "eco1-bench-bad: FAIL $$case names no bench line"; status=1; continue; fi; \
		rm -rf $$dir; \
		mkdir -p $$dir; \
		cp -r $(ECO1_SRC)/rtl $(ECO1_SRC)/model $(ECO1_SRC)/tb $$dir/; \
		if ! patch --no-backup-if-mismatch -p1 -d $$dir < $$patch > $$dir/patch.log 2>&1; then \
			echo "eco1-bench-bad: FAIL $$case does not apply, see $$dir/patch.log"; status=1; continue; fi; \
		if ! $(ECO1_BAD_VERILATOR) --Mdir $$dir/obj -o bench $(ECO1_BAD_WORK)/cells.v $$dir/rtl/macros/*.v \
			$$dir/rtl/*.v $$dir/model/nutmeg_fre_model.sv $$dir/tb/nutmeg_fre_tb.sv > $$dir/build.log 2>&1; then \
			echo "eco1-bench-bad: FAIL $$case did not build, see $$dir/build.log"; status=1; continue; fi; \
		(cd $(ECO1_ROOT) && timeout 600 $$dir/obj/bench +verilator+seed+1 $(ECO1_BAD_RUN) \
			+period_ns=$(ECO1_BAD_PERIOD)) > $$dir/run.log 2>&1; \
		grep -m 3 '^ERROR' $$dir/run.log | sed "s/^/  $$case: /"; \
		grep -m 1 '^BENCH' $$dir/run.log | sed "s/^/  $$case: /"; \
		if grep -q '^BENCH PASS' $$dir/run.log; then \
			echo "eco1-bench-bad: FAIL $$case passed the bench"; status=1; \
		elif ! grep -q '^BENCH FAIL' $$dir/run.log; then \
			echo "eco1-bench-bad: FAIL $$case ended without a verdict, see $$dir/run.log"; status=1; \
		elif ! grep -qF "$$want" $$dir/run.log; then \
			echo "eco1-bench-bad: FAIL $$case failed, but without \"$$want\""; status=1; \
		else \
			echo "eco1-bench-bad: $$case failed as expected: $$want"; fi; \
	done; \
	[ $$status -eq 0 ] && echo "eco1-bench-bad: PASS every broken copy failed the bench"; \
	exit $$status
