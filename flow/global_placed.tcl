# After global placement

# Gather the root gates at the core centre, then stitch the scan chains
source $::env(FLOW_DIR)/root_gates.tcl
if {$::env(TAPEOUT_CELLS)} {
  source $::env(FLOW_DIR)/spares.tcl
}
source $::env(FLOW_DIR)/scan_stitch.tcl
