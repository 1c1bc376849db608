# Before global route: guard the SRAM nets with diodes, then replace the
# global route step's timing repair with the setup-only one of
# flow/grt_repair.tcl
source $::env(FLOW_DIR)/macro_diodes.tcl
source $::env(FLOW_DIR)/grt_repair.tcl
