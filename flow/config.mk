# Ezhou-LDPC layout settings

export DESIGN_NAME = ezhou_ldpc
export DESIGN_NICKNAME = ezhou_ldpc
export PLATFORM = asap7

FLOW_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
PROJECT_DIR := $(abspath $(FLOW_DIR)..)
BUILD_DIR ?= $(PROJECT_DIR)/build/ezhou_ldpc

export WORK_HOME = $(BUILD_DIR)

# Libraries
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Setup at SS and hold at SS and FF; the SRAMs have one view, used at both corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis, done outside the stock flow
export SYNTH_NETLIST_FILES = $(BUILD_DIR)/synth/ezhou_ldpc.v
export SDC_FILE = $(PROJECT_DIR)/constraints/ezhou_ldpc_layout.sdc
export EZHOU_SDC = $(SDC_FILE)
export EZHOU_FUNC_SDC = $(PROJECT_DIR)/constraints/ezhou_ldpc_func.sdc

# Floorplan: outline, macros and pins from the floorplan generator
include $(BUILD_DIR)/floorplan/floorplan.mk
export MACRO_PLACEMENT_TCL = $(BUILD_DIR)/floorplan/macros.tcl
export IO_CONSTRAINTS = $(BUILD_DIR)/floorplan/pins.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1

# Power grid
export PDN_TCL = $(FLOW_DIR)pdn.tcl

# Scan: swap the flops before the first placement, stitch the chains after it
export SCAN_DIR = $(BUILD_DIR)/scan
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)scan_stitch.tcl

# Placement, with the scan enable tree built on the placed enable pins
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)scan_enable.tcl

# Routing room in the minimum trees: padded AO332 cells in global and detailed placement,
# and cells swollen wherever the placer's routes pass 90% of capacity
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)place_padding.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)place_padding.tcl
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.9

# Signals stay on M2 to M7, since M8 and M9 carry power
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Clock tree from the clk pin, with a non-default rule on its upper half, buffers only so
# that SRAM pins can be hung one stage up, and timing repaired after the port budgets move
export MIN_CLK_ROUTING_LAYER = M5
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr half -no_inverters \
	-max_skew 30 -max_slew 70 -root_buf BUFx16f_ASAP7_75t_SL \
	-buf_list "BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL"
export PRE_CTS_TCL = $(FLOW_DIR)cts_setup.tcl
export SCAN_ORDER_TCL = $(FLOW_DIR)scan_order.tcl
export SCAN_ORDER_DIR = $(BUILD_DIR)/cts
export POST_CTS_TCL = $(FLOW_DIR)cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 10
# Setup is repaired to 25 ps behind the tree, as in the routed ECO (flow/eco.tcl gives the reason)
export SETUP_SLACK_MARGIN = 25
export SKIP_REPORT_METRICS = 1

# Final report, with resistance on the power mesh layers
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)final_setup.tcl

# A faster speed grade keeps everything above and adds its own settings
ifneq ($(EZHOU_GRADE),)
include $(FLOW_DIR)grade_$(EZHOU_GRADE).mk
endif
