# Parasitics of a routed database

# Extraction drops the router's patches from the database in memory, so it
# runs in a session of its own that writes only the SPEF.
read_db $::env(EXTRACT_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)

# Scale the capacitance to the corner
# The platform's rules are nominal only. Sign-off takes the slow corner's
# capacitance as 1.12 times nominal and the fast corner's as 0.88 times, so
# each round repairs against the same figures.
set scale $::env(EXTRACT_CAP_SCALE)
set stream [open $::env(EXTRACT_SPEF)]
set text [read $stream]
close $stream
if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" text]} {
  error "extract: no C_UNIT line in $::env(EXTRACT_SPEF)"
}
set stream [open $::env(EXTRACT_SPEF) w]
puts -nonewline $stream $text
close $stream
puts "extract: wrote $::env(EXTRACT_SPEF), capacitance times $scale"
