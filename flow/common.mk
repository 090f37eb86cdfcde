# Settings shared by every level

export PLATFORM = asap7
export FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_ROOT := $(abspath $(FLOW_ROOT)/..)
export WORK_HOME = $(PROJECT_ROOT)/build/$(DESIGN_NAME)/orfs
export DESIGN_NICKNAME = $(DESIGN_NAME)

# Synthesis: the netlist comes from the project's synthesis, the constraints from constraints/
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/$(DESIGN_NAME)/synth/synth.v
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/$(DESIGN_NAME).func.sdc

# Libraries: LVT first (flops, clock buffers, taps and fill), RVT and SLVT beside it
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                   $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                   $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib
export ADDITIONAL_LEFS += $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                          $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                          $(PLATFORM_DIR)/lef/fakeram7_64x28.lef
export ADDITIONAL_LIBS += $(SRAM_LIBS)

# Corners: slow for setup, fast for hold. The SRAMs have one view, which serves both.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(PARTITION_SLOW_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(PARTITION_FAST_LIBS)

# Floorplan: outlines, pins and macros come from the level's own settings and hooks
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export MACRO_PLACE_HALO = 1.08 1.08
export POST_FLOORPLAN_TCL = $(FLOW_ROOT)/scripts/scan_swap.tcl

# Margins of every repair, in ps: hold inside a level reads a few ps worse in flat timing
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 15

# Placement
export POST_GLOBAL_PLACE_TCL = $(FLOW_ROOT)/scripts/place_finish.tcl
export SCAN_PORT_BUFFER = BUFx4_ASAP7_75t_R
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
export SKIP_REPORT_METRICS ?= 1

# Cells barred from layout: the platform's own list, new clock gates, and flops without a scan twin.
# The platform sets DONT_USE_CELLS after this file, so only an override holds.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
export PRE_FLOORPLAN_TCL = $(FLOW_ROOT)/scripts/dont_use.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_ROOT)/scripts/dont_use.tcl

# Routing layers of the clock, set in the floorplan: M4 and up, where the tree is estimated as M5
export MIN_CLK_ROUTING_LAYER = M4

# Settings of the later stages, each in a file of its own so that a change reruns only from its stage
include $(FLOW_ROOT)/clock.mk
include $(FLOW_ROOT)/route.mk
