# Settings of the 1200 MHz grade, read after the level's own

# Work folder, netlist and layout constraints of the grade
export WORK_HOME = $(PROJECT_ROOT)/build/grade_1200/$(DESIGN_NAME)/orfs
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/grade_1200/$(DESIGN_NAME)/synth/synth.v
export TRG_FLOW_SDC = $(PROJECT_ROOT)/constraints/$(DESIGN_NAME)_1200.flow.sdc

# Settings of the later stages, each in a file of its own so that a change reruns only from its stage
include $(FLOW_ROOT)/grade_1200.clock.mk
include $(FLOW_ROOT)/grade_1200.route.mk
