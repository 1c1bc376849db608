# Each instance's power at full load, as the IR map's session charges it
# Env: as scripts/ir_grid.tcl (POWER_*, POWER_SCOPE, IR_SAIF), and LOAD_OUT.
# Writes one line per instance: name, x and y of its centre in um, and its
# total power in W at the typical corner, with the pads' pins left out as
# scripts/ir_grid.tcl leaves them.
source $::env(PROJECT_ROOT)/scripts/power_setup.tcl
read_saif -scope $::env(POWER_SCOPE) $::env(IR_SAIF)
set pad_pins [get_pins -quiet -of_objects [get_cells u_pad_*]]
set_power_activity -pins $pad_pins -density 0 -duty 0
set_load 0 [all_outputs]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(LOAD_OUT) w]
set corner [sta::cmd_scene]
set total 0.0
set count 0
foreach inst [$block getInsts] {
  set cell [get_cells -quiet [$inst getName]]
  if {$cell eq ""} { continue }
  set power [lindex [sta::instance_power $cell $corner] 3]
  set box [$inst getBBox]
  puts $out [format "%s %.3f %.3f %.6e" [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $power]
  set total [expr {$total + $power}]
  incr count
}
close $out
puts [format "load_map: %d instances, %.3f mW" $count [expr {$total * 1e3}]]
