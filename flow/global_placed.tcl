# After global placement

# Gather the root gates at the core centre, then stitch the scan chains
source $::env(FLOW_DIR)/root_gates.tcl
if {$::env(TAPEOUT_FLOW)} {
  source $::env(FLOW_DIR)/spares.tcl
}
source $::env(FLOW_DIR)/scan_stitch.tcl
