# Outlines of every level, derived in doc/floorplan.rst

# Partitions: x on the 0.054 um site grid, y on the 0.27 um row grid. The cluster's height is also
# 0.024 um past a multiple of the 0.048 um M4 pitch, so that its west-edge pins land on the top's M4
# tracks both upright and mirrored.
export CLUSTER_WIDTH ?= 223.884
export CLUSTER_HEIGHT ?= 180.36
export DISPATCH_WIDTH ?= 122.742

# Regions and channels of the top
export WEST_STRIP = 10.80
export CHANNEL = 11.88
export EAST_STRIP = 15.12
export AHB_HEIGHT = 10.80

# Issue pins: the span of each bus on a cluster's west edge and on the dispatch's east edge
export ISSUE_PIN_SPAN = 45

# Derived sizes
calc = $(shell echo "scale=3; $(1)" | bc)
export DIE_HEIGHT := $(call calc,2 * $(CLUSTER_HEIGHT) + $(CHANNEL))
export DISPATCH_HEIGHT := $(call calc,$(DIE_HEIGHT) - $(AHB_HEIGHT))
export DIE_WIDTH := $(call calc,$(WEST_STRIP) + $(DISPATCH_WIDTH) + 2 * $(CHANNEL) + 2 * $(CLUSTER_WIDTH) + $(EAST_STRIP))
export TRG_ISSUE_Y := $(call calc,$(CLUSTER_HEIGHT) + $(CHANNEL) / 2 - $(AHB_HEIGHT))
