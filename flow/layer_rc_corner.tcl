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

# Scale the fitted capacitance to each corner as sign-off does
# The fit is nominal, and sign-off takes the slow corner at 1.12 times nominal
# capacitance and the fast one at 0.88 times. Without the scale, the repair
# after global route of run make_adopt2 left u_interp_b's nets round
# u_align_ram at +0.004 ns, and they read -1.164 ns once extracted (run
# trace_interp_b).
set layer_values {
  Metal2 4.372E-04 1.090E-04
  Metal3 4.418E-04 1.617E-04
  Metal4 4.309E-04 1.394E-04
  Metal5 4.417E-04 1.896E-04
}
foreach {corner scale} {slow 1.12 fast 0.88} {
  foreach {layer resistance capacitance} $layer_values {
    set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
  }
}
