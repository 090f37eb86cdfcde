# Clock tree settings

# Clock tree: BUFx12-class cells in LVT, slew and skew inside the level's share. Timing repair runs
# in the hook after the SDC is read again with the tree built.
export CTS_ARGS = -buf_list {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -root_buf BUFx16f_ASAP7_75t_L -max_slew 50 -max_skew 50 -apply_ndr half
export PRE_CTS_TCL = $(FLOW_ROOT)/scripts/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_ROOT)/scripts/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TRG_FLOW_SDC = $(PROJECT_ROOT)/constraints/$(DESIGN_NAME).flow.sdc

