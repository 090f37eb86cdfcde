# Routing and finishing settings

# Routing: repair against global-route parasitics, then detailed routing until clean
export SKIP_INCREMENTAL_REPAIR = 0
export DETAILED_ROUTE_END_ITERATION = 64

# Finishing: fill with the platform's filler and decap cells, and give M8 and M9 their resistance
export PRE_FINAL_REPORT_TCL = $(FLOW_ROOT)/scripts/final_prepare.tcl
