# Probe block for a copy of flow/eco.tcl (run eco_margins, runs/eco_margins.rst)
# run.sh inserts it after the round's legalisation; it writes the round's own
# view of the pins near their limits to PROBE_OUT and ends the session.
# Probe: the round's own view of the pins near their limits, then stop
set_max_transition 1.0 [current_design]
set_max_capacitance 0.03 [current_design]
set ::env(VIEW_OUT) $::env(PROBE_OUT)
set out [open $::env(VIEW_OUT) w]
sta::redirect_file_begin $::env(VIEW_OUT).checks
report_check_types -max_slew -max_capacitance -violators -digits 4
sta::redirect_file_end
set section ""
set stream [open $::env(VIEW_OUT).checks]
while {[gets $stream line] >= 0} {
  if {[string match "max slew*" $line]} { set section slew }
  if {[string match "max capacitance*" $line]} { set section cap }
  if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)} $line -> pin limit value slack]} {
    puts $out "$section $pin $value"
  }
}
close $stream
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || ![$iterm isInputSignal]} { continue }
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    puts $out "macro_in $name [format %.4f [get_property [get_pins $name] slew_max]]"
  }
}
close $out
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_places $name] || [dict get $before_places $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
    incr moved
  }
}
puts "probe: $moved cells new, moved or resized; view in $::env(PROBE_OUT)"
exit
