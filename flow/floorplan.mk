# Outlines of every level, derived in doc/floorplan.rst

# Partitions: x on the 0.054 um site grid, y on the 0.27 um row grid
export CLUSTER_WIDTH ?= 223.884
export CLUSTER_HEIGHT ?= 179.82
export DISPATCH_WIDTH ?= 122.742

# Regions and channels of the top
export WEST_STRIP = 10.80
export CHANNEL = 11.88
export EAST_STRIP = 15.12
export AHB_HEIGHT = 10.80

# Derived sizes
calc = $(shell echo "scale=3; $(1)" | bc)
export DIE_HEIGHT := $(call calc,2 * $(CLUSTER_HEIGHT) + $(CHANNEL))
export DISPATCH_HEIGHT := $(call calc,$(DIE_HEIGHT) - $(AHB_HEIGHT))
export DIE_WIDTH := $(call calc,$(WEST_STRIP) + $(DISPATCH_WIDTH) + $(CHANNEL) + 2 * $(CLUSTER_WIDTH) + $(EAST_STRIP))
export TRG_ISSUE_Y := $(call calc,$(CLUSTER_HEIGHT) + $(CHANNEL) / 2 - $(AHB_HEIGHT))
