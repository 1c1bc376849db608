# Repair after global route, setup only
#
# Long nets between units detour around the corrector banks, which
# placement estimates cannot see: 228 signal nets of run make_release2 were
# routed over 500 um longer than their half-perimeter (run c7_gap). The
# global route's estimates see the detours, so the global route step repairs
# slew, capacitance and setup on them, with the margin GRT_SETUP_MARGIN.
# Hold is left to the rounds on the routed database, since hold repair here
# met some 2,000 endpoints on scan-enable pins, which the flow leaves free,
# and its incremental route overflowed (run grt_repair). The stock step calls
# this procedure for its timing repair; it replaces the stock one only in
# that step's session.
proc ::repair_timing_helper {args} {
  log_cmd repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) -repair_tns 100 -verbose
}
