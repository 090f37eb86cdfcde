# After global placement

source $::env(FLOW_ROOT)/scripts/scan_stitch.tcl
source $::env(FLOW_ROOT)/scripts/port_buffers.tcl
