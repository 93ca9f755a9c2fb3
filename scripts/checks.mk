CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
PYTHON ?= python3

# the final results by default; point these at an earlier stage while working
CHECK_RESULTS ?= $(CHECKS_ROOT)/build/flow/results/asap7/nutmeg_fre/eco
CHECK_NETLIST ?= $(CHECK_RESULTS)/6_final.v
CHECK_DB ?= $(CHECK_RESULTS)/6_final.odb
CHECK_SPEF ?= $(CHECK_RESULTS)/6_final.spef
CHECK_WORK ?= $(CHECKS_ROOT)/build/checks
CHECK_RTL ?= $(CHECKS_ROOT)/rtl
POWER_SOURCES ?= $(CHECKS_ROOT)

CHECK_LIBRARY = $(FLOW_HOME)/platforms/asap7/lib/NLDM
CHECK_CELL_LIBS = $(sort $(wildcard $(foreach vt,RVT LVT SLVT,$(CHECK_LIBRARY)/asap7sc7p5t_*_$(vt)_TT_nldm_2*.lib*)))
CHECK_MACRO_LIBS = $(foreach macro,fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeram7_256x34,$(CHECK_LIBRARY)/$(macro).lib)
CHECK_CELLS = $(CHECK_WORK)/cells.v
CHECK_OPENROAD = $(OPENROAD) -exit -no_init -threads 1

.PHONY: checks checks-bad
checks: check-scan check-four-state check-crossing-hold check-power check-gated check-slvt
checks-bad: check-scan-bad check-four-state-bad check-crossing-hold-bad check-power-bad check-gated-bad check-slvt-bad

# the netlist of an earlier stage, to use as CHECK_NETLIST while working
.PHONY: check-netlist
check-netlist:
	mkdir -p $(CHECK_WORK)
	CHECK_DB=$(CHECK_DB) NETLIST_OUT=$(CHECK_WORK)/$(basename $(notdir $(CHECK_DB))).v \
		$(CHECK_OPENROAD) $(CHECKS_ROOT)/scripts/write_netlist.tcl

# cell models for gate-level simulation, from the typical Liberty
$(CHECK_CELLS): $(CHECKS_ROOT)/scripts/liberty_models.py
	mkdir -p $(CHECK_WORK)
	$(PYTHON) $< $@ $(CHECK_CELL_LIBS)

# scan shift through every chain
.PHONY: check-scan check-scan-bad
check-scan: $(CHECK_CELLS)
	$(PYTHON) $(CHECKS_ROOT)/scripts/scan_shift.py $(CHECK_NETLIST) $(CHECK_CELLS) $(CHECK_WORK)/scan \
		$(CHECKS_ROOT)/rtl/macros/*.v

check-scan-bad: $(CHECK_CELLS)
	@mkdir -p $(CHECK_WORK)/scan_bad
	@set -e; for case in open:"chain [0-9] breaks" hold:"bits wrong"; do \
		mode=$${case%%:*}; reason=$${case#*:}; \
		$(PYTHON) $(CHECKS_ROOT)/tests/cases/scan_break.py $$mode $(CHECK_NETLIST) $(CHECK_WORK)/scan_bad/$$mode.v; \
		if $(PYTHON) $(CHECKS_ROOT)/scripts/scan_shift.py $(CHECK_WORK)/scan_bad/$$mode.v $(CHECK_CELLS) \
			$(CHECK_WORK)/scan_bad/$$mode $(CHECKS_ROOT)/rtl/macros/*.v > $(CHECK_WORK)/scan_bad/$$mode.log 2>&1; then \
			echo "scan_shift passed a netlist with a broken link ($$mode)"; exit 1; \
		fi; \
		grep -q "FAIL.*$$reason\|MISS.*$$reason" $(CHECK_WORK)/scan_bad/$$mode.log || \
			{ echo "scan_shift did not report '$$reason' ($$mode)"; cat $(CHECK_WORK)/scan_bad/$$mode.log; exit 1; }; \
		grep "FAIL\|MISS" $(CHECK_WORK)/scan_bad/$$mode.log; \
	done
	@echo "scan_shift failed on both broken netlists, as it must"

# four-state RTL run, no unknown control output after reset
.PHONY: check-four-state check-four-state-bad
check-four-state:
	$(CHECKS_ROOT)/scripts/four_state.sh $(CHECK_RTL) $(CHECK_WORK)/four_state

check-four-state-bad:
	@rm -rf $(CHECK_WORK)/four_state_bad && mkdir -p $(CHECK_WORK)/four_state_bad
	@cp -r $(CHECKS_ROOT)/rtl $(CHECK_WORK)/four_state_bad/rtl
	@sed -i -f $(CHECKS_ROOT)/tests/cases/four_state_no_state_reset.sed $(CHECK_WORK)/four_state_bad/rtl/nutmeg_control.v
	@! cmp -s $(CHECKS_ROOT)/rtl/nutmeg_control.v $(CHECK_WORK)/four_state_bad/rtl/nutmeg_control.v || \
		{ echo "the sed script changed nothing"; exit 1; }
	@if $(CHECKS_ROOT)/scripts/four_state.sh $(CHECK_WORK)/four_state_bad/rtl $(CHECK_WORK)/four_state_bad \
		> $(CHECK_WORK)/four_state_bad.log 2>&1; then \
		echo "four_state passed RTL with a reset removed"; exit 1; \
	fi
	@grep -q "UNKNOWN.*ring_out_data header" $(CHECK_WORK)/four_state_bad.log || \
		{ echo "four_state did not report the unknown header"; cat $(CHECK_WORK)/four_state_bad.log; exit 1; }
	@cat $(CHECK_WORK)/four_state_bad.log
	@echo "four_state failed on the RTL with a reset removed, as it must"

# answer held through a core reset at every point of a read's handshake
.PHONY: check-crossing-hold check-crossing-hold-bad
check-crossing-hold:
	$(CHECKS_ROOT)/scripts/crossing_hold.sh $(CHECK_RTL) $(CHECK_WORK)/crossing_hold

check-crossing-hold-bad:
	@rm -rf $(CHECK_WORK)/crossing_hold_bad && mkdir -p $(CHECK_WORK)/crossing_hold_bad
	@cp -r $(CHECKS_ROOT)/rtl $(CHECK_WORK)/crossing_hold_bad/rtl
	@sed -i -f $(CHECKS_ROOT)/tests/cases/crossing_hold_rewrite.sed $(CHECK_WORK)/crossing_hold_bad/rtl/nutmeg_ring_bridge.v
	@! cmp -s $(CHECKS_ROOT)/rtl/nutmeg_ring_bridge.v $(CHECK_WORK)/crossing_hold_bad/rtl/nutmeg_ring_bridge.v || \
		{ echo "the sed script changed nothing"; exit 1; }
	@if $(CHECKS_ROOT)/scripts/crossing_hold.sh $(CHECK_WORK)/crossing_hold_bad/rtl $(CHECK_WORK)/crossing_hold_bad \
		> $(CHECK_WORK)/crossing_hold_bad.log 2>&1; then \
		echo "crossing_hold passed a bridge whose reset drops the acknowledge"; exit 1; \
	fi
	@grep -q "VIOLATION.*answer changed .* after the acknowledge rose and before the ring took it" \
		$(CHECK_WORK)/crossing_hold_bad.log || \
		{ echo "crossing_hold did not report the rewritten answer"; cat $(CHECK_WORK)/crossing_hold_bad.log; exit 1; }
	@cat $(CHECK_WORK)/crossing_hold_bad.log
	@echo "crossing_hold failed on the bridge whose reset drops the acknowledge, as it must"

# power ratios from the bench's windows on the final netlist, and operand isolation in the quarter window
POWER_WORK = $(CHECK_WORK)/power
POWER_REPORT = POWER_LIBS="$(CHECK_CELL_LIBS) $(CHECK_MACRO_LIBS)" \
	POWER_SDC=$(CHECKS_ROOT)/constraints/func.sdc POWER_SPEF=$(CHECK_SPEF) POWER_SCOPE=power_dump/bench/dut \
	FLOW_HOME=$(FLOW_HOME) $(CHECK_OPENROAD) $(CHECKS_ROOT)/scripts/power_report.tcl
OPERAND_TOGGLES = $(PYTHON) $(CHECKS_ROOT)/scripts/operand_toggles.py

# The toggle count runs even when a ratio fails, since it tells why the quarter ratio is high.
.PHONY: check-power check-power-sim check-power-bad
check-power: check-power-sim
	rm -f $(POWER_WORK)/instances.txt
	status=0; \
	POWER_ACTIVITY=$(POWER_WORK)/activity.txt POWER_OUT=$(POWER_WORK) $(POWER_REPORT) || status=1; \
	$(OPERAND_TOGGLES) $(POWER_WORK)/activity.txt $(POWER_WORK)/instances.txt || status=1; \
	exit $$status

check-power-sim: $(CHECK_CELLS)
	POWER_SOURCES=$(POWER_SOURCES) $(PYTHON) $(CHECKS_ROOT)/scripts/power_sim.py $(CHECK_DB) $(CHECK_CELLS) $(POWER_WORK)

# bad idle windows and bad quarter windows, made from the activity of the last check-power
POWER_BAD = $(CHECK_WORK)/power_bad

check-power-bad:
	@cp $(CHECKS_ROOT)/tests/cases/power_idle_swapped.txt $(POWER_WORK)/idle_swapped.txt
	@sed -f $(CHECKS_ROOT)/tests/cases/power_real_value.sed $(POWER_WORK)/idle.vcd > $(POWER_WORK)/idle_real.vcd
	@awk -f $(CHECKS_ROOT)/tests/cases/power_idle_frozen.awk $(POWER_WORK)/idle.vcd > $(POWER_WORK)/idle_frozen.vcd
	@set -e; for name in real frozen; do \
		sed "s/^idle .*/idle idle_$$name.vcd/" $(POWER_WORK)/activity.txt > $(POWER_WORK)/idle_$$name.txt; \
	done
	@mkdir -p $(POWER_BAD)
	@set -e; for case in swapped:"FAIL idle [0-9.]*% of full load" real:"FAIL .*idle_real.vcd declares 1 real variables" \
		frozen:"FAIL no value changes in .*idle_frozen.vcd"; do \
		name=$${case%%:*}; reason=$${case#*:}; \
		if POWER_ACTIVITY=$(POWER_WORK)/idle_$$name.txt POWER_OUT=$(POWER_BAD)/$$name $(POWER_REPORT) \
			> $(POWER_BAD)/$$name.log 2>&1; then \
			echo "power_ratios passed a bad idle window ($$name)"; exit 1; \
		fi; \
		grep -q "power_ratios: $$reason" $(POWER_BAD)/$$name.log || \
			{ echo "power_ratios did not report '$$reason' ($$name)"; cat $(POWER_BAD)/$$name.log; exit 1; }; \
		grep "power_ratios:" $(POWER_BAD)/$$name.log; \
	done
	@echo "power_ratios failed on every bad idle window, as it must"
	@$(PYTHON) $(CHECKS_ROOT)/tests/cases/operand_idle_toggle.py $(POWER_WORK)/instances.txt \
		$(POWER_WORK)/quarter.vcd $(POWER_BAD)/quarter_toggled.vcd
	@echo "quarter quarter_toggled.vcd" > $(POWER_BAD)/operand_toggled.txt
	@echo "quarter $(POWER_WORK)/quarter.vcd" > $(POWER_BAD)/operand_renamed.txt
	@echo "quarter quarter_missing.vcd" > $(POWER_BAD)/operand_missing.txt
	@cp $(POWER_WORK)/instances.txt $(POWER_BAD)/operand_toggled.names
	@sed -f $(CHECKS_ROOT)/tests/cases/operand_renamed.sed $(POWER_WORK)/instances.txt > $(POWER_BAD)/operand_renamed.names
	@cp $(POWER_WORK)/instances.txt $(POWER_BAD)/operand_missing.names
	@set -e; for case in toggled:"MISS projection lane 3: 2 operand changes while idle" \
		renamed:"FAIL no flops of slice.0..u_slice.weight_operand in the netlist" \
		missing:"FAIL missing file .*quarter_missing.vcd"; do \
		name=$${case%%:*}; reason=$${case#*:}; \
		if $(OPERAND_TOGGLES) $(POWER_BAD)/operand_$$name.txt $(POWER_BAD)/operand_$$name.names \
			> $(POWER_BAD)/operand_$$name.log 2>&1; then \
			echo "operand_toggles passed a bad quarter window ($$name)"; exit 1; \
		fi; \
		grep -q "operand_toggles: $$reason" $(POWER_BAD)/operand_$$name.log || \
			{ echo "operand_toggles did not report '$$reason' ($$name)"; cat $(POWER_BAD)/operand_$$name.log; exit 1; }; \
		grep "operand_toggles: MISS\|operand_toggles: FAIL" $(POWER_BAD)/operand_$$name.log; \
	done
	@rm -f $(POWER_BAD)/quarter_toggled.vcd
	@echo "operand_toggles failed on every bad quarter window, as it must"

# gated-flop share
GATED_SHARE = CHECK_DB=$(CHECK_DB) $(CHECK_OPENROAD) $(CHECKS_ROOT)/scripts/gated_share.tcl

.PHONY: check-gated check-gated-bad
check-gated:
	$(GATED_SHARE)

check-gated-bad:
	@mkdir -p $(CHECK_WORK)
	@if CHECK_EDIT=$(CHECKS_ROOT)/tests/cases/gated_bypass.tcl $(GATED_SHARE) > $(CHECK_WORK)/gated_bad.log 2>&1; then \
		echo "gated_share passed with the trigger unit's gates bypassed"; exit 1; \
	fi
	@grep -q "FAIL [0-9.]*% of flops gated" $(CHECK_WORK)/gated_bad.log || \
		{ echo "gated_share did not fail on the share"; cat $(CHECK_WORK)/gated_bad.log; exit 1; }
	@grep "gated_share\|gated_bypass" $(CHECK_WORK)/gated_bad.log
	@echo "gated_share failed with the trigger unit's gates bypassed, as it must"

# SLVT share
.PHONY: check-slvt check-slvt-bad
check-slvt:
	$(PYTHON) $(CHECKS_ROOT)/scripts/slvt_share.py $(CHECK_NETLIST)

check-slvt-bad:
	@mkdir -p $(CHECK_WORK)
	@if $(PYTHON) $(CHECKS_ROOT)/scripts/slvt_share.py $(CHECKS_ROOT)/tests/cases/slvt_heavy.v \
		> $(CHECK_WORK)/slvt_bad.log 2>&1; then \
		echo "slvt_share passed a netlist over the limit"; exit 1; \
	fi
	@grep -q "FAIL SLVT 40.0%" $(CHECK_WORK)/slvt_bad.log || \
		{ echo "slvt_share did not fail on the share"; cat $(CHECK_WORK)/slvt_bad.log; exit 1; }
	@cat $(CHECK_WORK)/slvt_bad.log
	@echo "slvt_share failed on the SLVT-heavy netlist, as it must"
