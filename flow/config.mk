export PLATFORM = asap7
export DESIGN_NAME = nutmeg_fre
export DESIGN_NICKNAME = nutmeg_fre

FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
export PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
export FLOW_DIR

# design
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.v))
export SDC_FILE = $(PROJECT_DIR)/constraints/nutmeg_fre.sdc
export NUTMEG_SDC = $(SDC_FILE)

MACRO_LEF_DIR = $(PLATFORM_DIR)/lef
MACRO_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
MACROS = fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeram7_256x34
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(MACRO_LEF_DIR)/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(MACRO_LIB_DIR)/$(macro).lib)

# corners
# The SRAM views are typical only, so the same view serves both corners
# and the SDC derates it by 10%.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
# LVT first gives LVT flops and clock buffers. SLVT must stay under 35% of
# the cells for the chip's leakage budget.
export ASAP7_USE_VT = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 941

# The stock adder map (FAx1, HAxp5) and Yosys's own ABC pass give slow
# arithmetic at this clock, so mapping is left to the flow's ABC speed
# script. Flops keep their RTL names through the stock rename -wire step.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# floorplan
# The outline is fixed from what 52% utilization and a 1.5:1 aspect ratio
# gave the synthesized netlist (run 6: core 188.784 x 125.55 um at 2.052,
# 2.16). The core is one row short of that, 464 rows of 0.27 um, so that its
# top edge lies on a multiple of 48 nm. The north macros stand flush with it,
# and their pins, 48 nm apart from the macro's origin, then lie on the M4
# tracks (12 nm + 48 nm steps). With 465 rows they fell 30 nm off, and
# detailed routing left about 600 violations at u_state_even's pins.
export DIE_AREA = 0 0 192.866 129.6
export CORE_AREA = 2.052 2.16 190.836 127.44
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/keepouts.tcl
# Rows stop 5 um short of each macro's sides, so that no cell stands in
# front of a pin edge. With 2 um, the buffers on the macro's nets crowded
# against the halo, and the detailed router found no path out of
# u_weight_hi's pins (DRT-0255).
export MACRO_ROWS_HALO_X = 5
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/check_pdn.tcl

# placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
# Spare clusters stand closer together beside the flops of these banks: the
# registers that the ring writes, and the trigger unit.
export SPARE_BANKS = u_control.* u_scheduler.credit_q* u_trigger.*
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/legalize.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/check_place.tcl

# clock tree
# Timing repair waits for the SDC to be read again with the tree built, so
# that the port budgets count from the registers' mean clock arrival.
export SKIP_CTS_REPAIR_TIMING = 1

# LVT buffers, and leaves of at most 12 sinks within 20 um, which keeps the
# clock-pin slew under 60 ps at the typical corner. The root nets take the
# double-spacing rule.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
	-apply_ndr root_only -root_buf BUFx16f_ASAP7_75t_L \
	-buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
	-sink_clustering_size 12 -sink_clustering_max_diameter 20
export PRE_CTS_TCL = $(FLOW_DIR)/cts_setup.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl

# timing repair
# On run 9's repaired database, the 200 endpoints that were worst once
# extracted read 2.8 ps worse on the extraction than on global-route
# estimates (median 4.1 ps), and the flow's last repair read -3.6 ps
# where sign-off read -10.1 ps. The 10 ps setup margin covers that gap, so
# that the ECO round only corrects the tails.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10
export TNS_END_PERCENT = 100

# routing
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/pin_edge_stripes.tcl

# finishing
# The fakeregfile view has no layout, which stops the GDS merge otherwise.
export GDS_ALLOW_EMPTY = fake.*
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_setup.tcl
