# Pins near the slew and capacitance limits on one SPEF, slow corner,
# functional mode
# Env: VIEW_ODB (routed database), VIEW_SPEF (its slow-corner SPEF),
# VIEW_OUT (report), PROJECT_ROOT. Lists every pin over 1.0 ns of slew,
# every driver over 30 fF of load (SRAM outputs among them) and the slew of
# each SRAM input pin, so that two SPEFs of one database can
# be compared pin by pin (compare.py).
set corner slow
source $::env(PROJECT_ROOT)/flow/corner_libs.tcl
read_db $::env(VIEW_ODB)
source $::env(PROJECT_ROOT)/flow/strict_sdc.tcl
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)
set_max_transition 1.0 [current_design]
set_max_capacitance 0.03 [current_design]
set out [open $::env(VIEW_OUT) w]
sta::redirect_file_begin $::env(VIEW_OUT).checks
report_check_types -max_slew -max_capacitance -violators -digits 4
sta::redirect_file_end
set section ""
set counts [dict create slew 0 cap 0]
set stream [open $::env(VIEW_OUT).checks]
while {[gets $stream line] >= 0} {
  if {[string match "max slew*" $line]} { set section slew }
  if {[string match "max capacitance*" $line]} { set section cap }
  if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)} $line -> pin limit value slack]} {
    if {$section eq ""} { error "limits_view: a violator before any section: $line" }
    puts $out "$section $pin $value"
    dict incr counts $section
  }
}
close $stream
# SRAM input pins; their outputs are among the drivers above
set macros 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  incr macros
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || ![$iterm isInputSignal]} { continue }
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    puts $out "macro_in $name [format %.4f [get_property [get_pins $name] slew_max]]"
  }
}
close $out
puts "limits_view: [dict get $counts slew] pins over 1.0 ns, [dict get $counts cap] drivers over 30 fF, $macros macros"
