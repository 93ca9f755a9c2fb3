NUTMEG_FLOW := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
NUTMEG_ROOT := $(abspath $(NUTMEG_FLOW)/..)

FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= $(NUTMEG_ROOT)/build/flow
FLOW_VARIANT ?= base
FLOW_THREADS ?= 14
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/nutmeg_fre/$(FLOW_VARIANT)
FLOW_OBJECTS = $(FLOW_WORK)/objects/asap7/nutmeg_fre/$(FLOW_VARIANT)
OPENROAD ?= openroad

# DFFHQx4 has no scan twin, and the platform's own list would overwrite one
# set in config.mk. SDF is left usable so that repair can size scan flops.
# The HB delay cells stay barred, hold buffers included. With HB4xp67 taken
# off this list, timing-driven global placement put in 153 of them as
# ordinary repair buffers, where a delay cell costs setup. The ECO round's
# hold repair therefore uses plain buffers, as the rest of the flow does
# (363 BUFx2 in place of 282 HB4xp67 on run 14, for the same slack).
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

# ORFS's own makefile is not safe to run in parallel, so its stages run one
# at a time even under make -j.
ORFS = $(MAKE) -j 1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(NUTMEG_FLOW)/config.mk \
	WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) \
	NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(FLOW_DONT_USE)'

.PHONY: flow-synth flow-floorplan flow-place flow-cts flow-route flow-final
flow-synth:
	$(ORFS) synth

flow-floorplan:
	$(ORFS) floorplan

flow-place:
	$(ORFS) place

flow-cts:
	$(ORFS) cts

flow-route:
	$(ORFS) route

# The routed database takes an ECO round in a variant of its own, eco, whose
# final stage and GDS are the released layout: eco.tcl repairs and reroutes
# the block, and eco_vt.tcl lists threshold-voltage swaps on its extracted
# result, which eco_vt_apply.tcl makes on the database as routed.
ECO_RESULTS = $(FLOW_WORK)/results/asap7/nutmeg_fre/eco
ECO_OBJECTS = $(FLOW_WORK)/objects/asap7/nutmeg_fre/eco
ECO_ORFS = $(MAKE) -j 1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(NUTMEG_FLOW)/config.mk \
	WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=eco \
	NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(FLOW_DONT_USE)'
ECO_SCRIPTS = $(NUTMEG_FLOW)/eco.tcl $(NUTMEG_FLOW)/eco_load.tcl $(NUTMEG_FLOW)/eco_extract.tcl $(NUTMEG_FLOW)/eco_clock.tcl $(NUTMEG_FLOW)/eco_repair.tcl $(NUTMEG_FLOW)/spef_nets.py \
	$(NUTMEG_FLOW)/clock_ports.tcl $(NUTMEG_FLOW)/clock_leaves.tcl $(NUTMEG_ROOT)/constraints/nutmeg_fre.sdc

.PHONY: flow-eco
flow-final: flow-route
	$(MAKE) flow-eco

flow-eco: $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/eco_start.odb: $(FLOW_RESULTS)/5_route.odb
	mkdir -p $(ECO_RESULTS) $(ECO_OBJECTS)
	cp -a $(FLOW_OBJECTS)/. $(ECO_OBJECTS)/
	cp $(FLOW_RESULTS)/5_route.sdc $(ECO_RESULTS)/eco_start.sdc
	cp $(FLOW_RESULTS)/route.guide $(ECO_RESULTS)/eco_start.guide
	cp $< $@

# ECO_ROUTE=incremental reroutes only the nets that the round changed, and
# the whole block where that does not converge; ECO_ROUTE=whole reroutes the
# whole block from the start. Incremental is the default because the
# repair is judged on the extraction of the unchanged nets, which only that
# mode keeps, and because it converged in both of ECO 1's routes (431 and
# 422 nets, detailed routes of 1 h 8 min and 1 h 15 min at 14 threads,
# against 1 h 38 min for run 14's whole block). On release 2.0's round
# (runs 21 and 22, the same repair of 455 nets) the incremental route took
# 11 h 26 min of router CPU time at 14 threads against 17 h 41 min for the
# whole block, and left +15.1 ps of setup and +22.5 ps of slew slack in the
# flow's extraction against +13.3 and +7.9 ps.
ECO_ROUTE ?= incremental

$(ECO_RESULTS)/5_9_eco.odb: $(ECO_RESULTS)/eco_start.odb $(ECO_SCRIPTS)
	rm -f $@
	$(ECO_ORFS) run RUN_SCRIPT=$(NUTMEG_FLOW)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
		ECO_IN=eco_start ECO_OUT=5_9_eco ECO_ROUTE=$(ECO_ROUTE)
	test -s $@

$(ECO_RESULTS)/vt.swaps: $(ECO_RESULTS)/5_9_eco.odb $(NUTMEG_FLOW)/eco_vt.tcl $(NUTMEG_FLOW)/eco_load.tcl
	rm -f $@
	$(ECO_ORFS) run RUN_SCRIPT=$(NUTMEG_FLOW)/eco_vt.tcl RUN_LOG_NAME_STEM=5_5_vt \
		ECO_IN=5_9_eco ECO_OUT=vt
	test -f $@

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/vt.swaps $(NUTMEG_FLOW)/eco_vt_apply.tcl
	rm -f $@
	$(ECO_ORFS) run RUN_SCRIPT=$(NUTMEG_FLOW)/eco_vt_apply.tcl RUN_LOG_NAME_STEM=5_6_vt_apply \
		ECO_IN=5_9_eco ECO_SWAPS=$< ECO_OUT=6_1_fill
	test -s $@

# def_wire_ends.py drops wire-end stubs that the GDS stream would draw
# shorter than the database holds them
$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb $(NUTMEG_FLOW)/def_wire_ends.py
	$(ECO_ORFS) do-6_report
	python3 $(NUTMEG_FLOW)/def_wire_ends.py $(ECO_RESULTS)/6_final.def
	$(ECO_ORFS) do-gds

# A hook's change is no dependency of ORFS, so these rerun a stage and
# everything after it.
.PHONY: flow-redo-floorplan flow-redo-place
flow-redo-floorplan:
	$(ORFS) clean_floorplan clean_place
	$(ORFS) place

flow-redo-place:
	$(ORFS) clean_place
	$(ORFS) place

# pictures and worst paths of a stage's database
FLOW_STAGE ?= 3_place
KLAYOUT ?= klayout

.PHONY: flow-image flow-timing flow-clock
flow-image:
	IMAGE_DB=$(FLOW_RESULTS)/$(FLOW_STAGE).odb IMAGE_BOXES=$(FLOW_WORK)/$(FLOW_STAGE).boxes \
		$(OPENROAD) -exit -no_init -threads 1 $(NUTMEG_FLOW)/layout_image.tcl
	$(KLAYOUT) -zz -r $(NUTMEG_FLOW)/layout_image.py \
		-rd boxes=$(FLOW_WORK)/$(FLOW_STAGE).boxes -rd image=$(FLOW_WORK)/$(FLOW_STAGE).png

FLOW_MARGIN ?= 0
flow-timing:
	$(ORFS) vars
	REPORT_TREE=$(if $(filter 1_% 2_% 3_%,$(FLOW_STAGE)),0,1) \
	REPORT_MARGIN=$(FLOW_MARGIN) FLOW_VARS=$(FLOW_OBJECTS)/vars.tcl REPORT_DB=$(FLOW_RESULTS)/$(FLOW_STAGE).odb \
		REPORT_SDC=$(NUTMEG_ROOT)/constraints/func.sdc REPORT_OUT=$(FLOW_WORK)/$(FLOW_STAGE)_paths.txt \
		$(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) $(NUTMEG_FLOW)/report_timing.tcl

# paths from the ring bridge's captured frame: decode flops and write data only
CAPTURED_WORST ?= 100
# the decode registers, the write data of the registers that a ring write
# loads, and the capture register's own hold
CAPTURED_ENDS ?= u_control.select_* u_control.write_q* u_control.frame_refused* u_control.stopped_only* \
	u_control.command_* u_control.stage_select* u_control.factor_select* u_control.table_select* \
	u_control.table_row_q* u_control.table_bank_q* u_control.staging_q* u_control.upper_q* \
	u_control.lower_q* u_control.sweep_credit_q* u_bridge.captured*
# the write-data registers and the frame's data field, captured[15:0]
# (rtl/nutmeg_ring_bridge.v: access_data)
CAPTURED_DATA_ENDS ?= u_control.staging_q* u_control.upper_q* u_control.lower_q* u_control.sweep_credit_q*
CAPTURED_DATA_BITS ?= 15
FLOW_SPEF ?=

.PHONY: flow-captured
flow-captured:
	$(ORFS) vars
	REPORT_TREE=$(if $(filter 1_% 2_% 3_%,$(FLOW_STAGE)),0,1) REPORT_SPEF=$(FLOW_SPEF) \
	FLOW_VARS=$(FLOW_OBJECTS)/vars.tcl REPORT_DB=$(FLOW_RESULTS)/$(FLOW_STAGE).odb \
		REPORT_SDC=$(NUTMEG_ROOT)/constraints/func.sdc REPORT_OUT=$(FLOW_WORK)/$(FLOW_STAGE)_captured.txt \
		CAPTURED_WORST=$(CAPTURED_WORST) CAPTURED_ENDS='$(CAPTURED_ENDS)' \
		CAPTURED_DATA_ENDS='$(CAPTURED_DATA_ENDS)' CAPTURED_DATA_BITS=$(CAPTURED_DATA_BITS) \
		$(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) $(NUTMEG_FLOW)/report_captured.tcl

flow-clock:
	$(ORFS) vars
	FLOW_VARS=$(FLOW_OBJECTS)/vars.tcl REPORT_DB=$(FLOW_RESULTS)/$(FLOW_STAGE).odb \
		REPORT_SDC=$(NUTMEG_ROOT)/constraints/func.sdc REPORT_OUT=$(FLOW_WORK)/$(FLOW_STAGE)_clock.txt \
		$(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) $(NUTMEG_FLOW)/report_clock.tcl

# spare list of a stage's database, committed as flow/spare_list.txt
SPARE_LIST ?= $(NUTMEG_FLOW)/spare_list.txt

.PHONY: spare-list
spare-list:
	$(ORFS) vars
	FLOW_VARS=$(FLOW_OBJECTS)/vars.tcl SPARE_DB=$(FLOW_RESULTS)/$(FLOW_STAGE).odb SPARE_LIST=$(SPARE_LIST) \
		$(OPENROAD) -exit -no_init -threads 1 $(NUTMEG_FLOW)/spare_list.tcl

# floorplan and scan targets
CHECK_FLOORPLAN = FLOW_VARS=$(FLOW_OBJECTS)/vars.tcl $(OPENROAD) -exit -no_init -threads 1 \
	$(NUTMEG_ROOT)/scripts/check_floorplan.tcl

.PHONY: check-floorplan check-floorplan-bad
check-floorplan:
	$(ORFS) vars
	CHECK_STAGE=floorplan CHECK_DB=$(FLOW_RESULTS)/2_floorplan.odb $(CHECK_FLOORPLAN)
	CHECK_STAGE=place CHECK_DB=$(FLOW_RESULTS)/3_place.odb $(CHECK_FLOORPLAN)

check-floorplan-bad:
	$(ORFS) vars
	@if CHECK_STAGE=place CHECK_DB=$(FLOW_RESULTS)/3_place.odb \
		CHECK_EDIT=$(NUTMEG_ROOT)/tests/cases/floorplan_bad.tcl \
		$(CHECK_FLOORPLAN) > $(FLOW_WORK)/check_floorplan_bad.log 2>&1; then \
		echo "check_floorplan passed a bad floorplan"; exit 1; \
	fi
	@for miss in "u_weight_hi is not flush" "pins of u_weight_hi meet no M4 track" "pin trig_valid is on the north edge" "signal routing tops out at M9"; do \
		grep -q "MISS.*$$miss" $(FLOW_WORK)/check_floorplan_bad.log || \
			{ echo "check_floorplan did not report: $$miss"; exit 1; }; \
	done
	@echo "check_floorplan failed on the bad floorplan, as it must"

# each stopping check of the flow, on a bad input
.PHONY: check-flow-checks
check-flow-checks:
	$(ORFS) vars
	FLOW_VARS=$(FLOW_OBJECTS)/vars.tcl CHECK_DB=$(FLOW_RESULTS)/3_place.odb \
		$(OPENROAD) -exit -no_init -threads 1 $(NUTMEG_ROOT)/tests/flow_checks.tcl

include $(NUTMEG_FLOW)/handoff.mk

# routing congestion map of a stage's database
.PHONY: flow-congestion
flow-congestion:
	$(ORFS) vars
	QT_QPA_PLATFORM=offscreen FLOW_VARS=$(FLOW_OBJECTS)/vars.tcl IMAGE_DB=$(FLOW_RESULTS)/$(FLOW_STAGE).odb \
		IMAGE_OUT=$(FLOW_WORK)/$(FLOW_STAGE)_congestion.png IMAGE_CSV=$(FLOW_WORK)/$(FLOW_STAGE)_congestion.csv \
		$(OPENROAD) -gui -no_init -threads 1 $(NUTMEG_FLOW)/congestion_image.tcl
