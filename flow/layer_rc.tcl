# Wire parasitics by layer for estimates
#
# The platform's layer values put Metal5 at 0.086 fF/um, while the
# extraction of the routed design gives it 0.19 fF/um; its long nets run
# mostly on Metal5, so global-route estimates read them at under half their
# capacitance. Capacitance and resistance per micron of Metal2 to Metal5
# here are a least-squares fit over the 1,458 signal nets routed over 200 um
# of run make_release2 (nominal extraction, 6_final.spef against the routed
# lengths of 6_final.def; flow/trials/converge/route_stats.py). Vias and the wire
# values of placement estimates stay the platform's.
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer Metal2 -resistance 4.372E-04 -capacitance 1.090E-04
set_layer_rc -layer Metal3 -resistance 4.418E-04 -capacitance 1.617E-04
set_layer_rc -layer Metal4 -resistance 4.309E-04 -capacitance 1.394E-04
set_layer_rc -layer Metal5 -resistance 4.417E-04 -capacitance 1.896E-04
