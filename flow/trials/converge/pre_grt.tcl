# Before global route in the trial: the flow's SRAM diodes, then the
# setup-only repair after global route
source $::env(FLOW_DIR)/macro_diodes.tcl
source $::env(CONVERGE_DIR)/grt_repair.tcl
