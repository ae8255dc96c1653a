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

# Synthesis, done outside the stock flow
export SYNTH_NETLIST_FILES = $(BUILD_DIR)/synth/ezhou_ldpc.v
export SDC_FILE = $(PROJECT_DIR)/constraints/ezhou_ldpc_func.sdc
export EZHOU_SDC = $(SDC_FILE)

# Floorplan: outline, macros and pins from the floorplan generator
include $(BUILD_DIR)/floorplan/floorplan.mk
export MACRO_PLACEMENT_TCL = $(BUILD_DIR)/floorplan/macros.tcl
export IO_CONSTRAINTS = $(BUILD_DIR)/floorplan/pins.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1

# Power grid
export PDN_TCL = $(FLOW_DIR)pdn.tcl

# Placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Signals stay on M2 to M7, since M8 and M9 carry power
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Clock tree and routing, for the stages that follow
export SKIP_CTS_REPAIR_TIMING = 1
export SKIP_REPORT_METRICS = 1
