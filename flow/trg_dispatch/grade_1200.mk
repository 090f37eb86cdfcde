# Dispatch partition, 1200 MHz grade

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk
include $(FLOW_ROOT)/grade_1200.mk
