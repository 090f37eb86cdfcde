# Clock tree settings of the 1200 MHz grade

# Clock gates in LVT, like the rest of the tree
export PRE_CTS_TCL = $(FLOW_ROOT)/scripts/grade_cts_prepare.tcl
