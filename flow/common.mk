# Settings shared by every level

export PLATFORM = asap7
export FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_ROOT := $(abspath $(FLOW_ROOT)/..)
export WORK_HOME = $(PROJECT_ROOT)/build/$(DESIGN_NAME)/orfs
export DESIGN_NICKNAME = $(DESIGN_NAME)

# Synthesis: the netlist comes from the project's synthesis, the constraints from constraints/
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/$(DESIGN_NAME)/synth/synth.v
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/$(DESIGN_NAME).func.sdc

# Libraries: slow corner, LVT first (flops, clock buffers, taps and fill), RVT and SLVT beside it
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS += $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                          $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                          $(PLATFORM_DIR)/lef/fakeram7_64x28.lef
export ADDITIONAL_LIBS += $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                          $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                          $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib

# Floorplan: outlines, pins and macros come from the level's own settings and hooks
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export MACRO_PLACE_HALO = 1.08 1.08
export POST_FLOORPLAN_TCL = $(FLOW_ROOT)/scripts/scan_swap.tcl

# Placement
export POST_GLOBAL_PLACE_TCL = $(FLOW_ROOT)/scripts/scan_stitch.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
export SKIP_REPORT_METRICS ?= 1

# Cells barred from layout: the platform's own list, new clock gates, and flops without a scan twin.
# The platform sets DONT_USE_CELLS after this file, so only an override holds.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
export PRE_FLOORPLAN_TCL = $(FLOW_ROOT)/scripts/dont_use.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_ROOT)/scripts/dont_use.tcl
