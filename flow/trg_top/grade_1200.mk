# Top level, 1200 MHz grade

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk
include $(FLOW_ROOT)/grade_1200.mk

# Repair hold after routing with 25 ps in hand, as the top's flow does. The top times the partitions by their
# views, and flat timing read the dispatch's scan input 17 ps worse than the top did with 3 ps.
export GRADE_HOLD_MARGIN = 25
