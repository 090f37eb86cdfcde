# Cluster partition

export DESIGN_NAME = trg_cluster
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# Outline
include $(FLOW_ROOT)/floorplan.mk
export DIE_AREA = 0 0 $(CLUSTER_WIDTH) $(CLUSTER_HEIGHT)
export CORE_AREA = 1.08 1.08 $(call calc,$(CLUSTER_WIDTH) - 1.08) $(call calc,$(CLUSTER_HEIGHT) - 1.08)

# Routing M1 to M6, pins on M5 (south edge) and supply pins on M6
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export IO_CONSTRAINTS = $(FLOW_ROOT)/scripts/cluster_pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_ROOT)/scripts/cluster_macros.tcl
export PDN_TCL = $(FLOW_ROOT)/scripts/pdn_partition.tcl
export PLACE_DENSITY ?= 0.70

# Scan: eight chains on clk
export TRG_SCAN_CHAINS = clk:0-7
