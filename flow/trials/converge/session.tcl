# Slow corner, functional mode, on the database GAP_ODB, with the platform's
# wire values; shared by estimate_gap.tcl and grt_view.tcl
set corner slow
source $::env(PROJECT_ROOT)/flow/corner_libs.tcl
read_db $::env(GAP_ODB)
source $::env(PROJECT_ROOT)/flow/strict_sdc.tcl
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
