# Timing at global route, slow corner, functional mode
# Env: GAP_ODB (a flow's 5_1_grt.odb), GAP_ENDS (endpoints to report),
# PROJECT_ROOT. Times the database on placement estimates, routes it
# globally again, and times it on global-route estimates.
source [file dirname [info script]]/session.tcl
source $::env(PROJECT_ROOT)/flow/layers.tcl
estimate_parasitics -placement
puts "placement: wns [sta::worst_slack_cmd max] tns [sta::total_negative_slack_cmd max] fail [sta::endpoint_violation_count max]"
global_route
estimate_parasitics -global_routing
puts "grt: wns [sta::worst_slack_cmd max] tns [sta::total_negative_slack_cmd max] fail [sta::endpoint_violation_count max]"
foreach e $::env(GAP_ENDS) {
  report_checks -path_delay max -to [get_pins $e] -fields {slew cap fanout} -digits 3
}
report_check_types -max_slew -max_capacitance -violators
