# Dispatch partition

export DESIGN_NAME = trg_dispatch
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# Outline
include $(FLOW_ROOT)/floorplan.mk
export DIE_AREA = 0 0 $(DISPATCH_WIDTH) $(DISPATCH_HEIGHT)
export CORE_AREA = 1.08 1.08 $(call calc,$(DISPATCH_WIDTH) - 1.08) $(call calc,$(DISPATCH_HEIGHT) - 1.08)

# Routing M1 to M6, pins on M4 (west and east) and M5 (south), supply pins on M6. Pins on M6 lay
# under the top's M6 straps in the spine channel and had no access point there.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export IO_CONSTRAINTS = $(FLOW_ROOT)/scripts/dispatch_pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_ROOT)/scripts/dispatch_macros.tcl
export PDN_TCL = $(FLOW_ROOT)/scripts/pdn_partition.tcl
export PLACE_DENSITY ?= 0.65

# Scan: two chains on clk
export TRG_SCAN_CHAINS = clk:0-1
