# Top level

export DESIGN_NAME = trg_top
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# Outline
include $(FLOW_ROOT)/floorplan.mk
export DIE_AREA = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)

# The partitions by their routed abstracts, a Liberty view for each corner, and their GDS
export ABSTRACT_DIR ?= $(PROJECT_ROOT)/build
export ADDITIONAL_LEFS += $(ABSTRACT_DIR)/trg_cluster/abstract/trg_cluster.lef \
                          $(ABSTRACT_DIR)/trg_dispatch/abstract/trg_dispatch.lef
export PARTITION_SLOW_LIBS = $(ABSTRACT_DIR)/trg_cluster/abstract/trg_cluster.lib \
                             $(ABSTRACT_DIR)/trg_dispatch/abstract/trg_dispatch.lib
export PARTITION_FAST_LIBS = $(ABSTRACT_DIR)/trg_cluster/abstract/trg_cluster_fast.lib \
                             $(ABSTRACT_DIR)/trg_dispatch/abstract/trg_dispatch_fast.lib
export ADDITIONAL_LIBS += $(PARTITION_SLOW_LIBS)
export ADDITIONAL_GDS = $(ABSTRACT_DIR)/trg_cluster/final/trg_cluster.gds \
                        $(ABSTRACT_DIR)/trg_dispatch/final/trg_dispatch.gds

# Routing M1 to M7, M7 vertical over the partitions; M8 and M9 carry power
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5
export IO_CONSTRAINTS = $(FLOW_ROOT)/scripts/top_pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_ROOT)/scripts/top_macros.tcl
export PDN_TCL = $(FLOW_ROOT)/scripts/pdn_top.tcl
export MACRO_ROWS_HALO_X = 0.54
export MACRO_ROWS_HALO_Y = 0.54
export PLACE_DENSITY ?= 0.60

# Scan: the top's own chains, three on clk and one on hclk
export TRG_SCAN_CHAINS = clk:34-36 hclk:37

# Port registers next to their pins
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_ROOT)/scripts/top_regions.tcl

# Global routing keeps less in reserve than the platform, for the issue buses in the middle channel
export FASTROUTE_TCL = $(FLOW_ROOT)/scripts/top_route_layers.tcl

# Repair hold with 25 ps in hand, not 15. A partition's scan input has over 100 ps of hold time in its
# Liberty view, and with 15 the routed top missed hold by 2 ps from scan_in[33] to the dispatch.
export HOLD_SLACK_MARGIN = 25
