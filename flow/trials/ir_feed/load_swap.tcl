# The IR map's VSS grid with each instance's power given directly
# Env: as scripts/ir_grid.tcl (POWER_*, IR_WORK), and SWAP_WATTS, a file of
# "instance watts" lines. The session reads no activity: each listed
# instance gets its power with psm::set_inst_power, as the sign-off
# command's grid session gives it (SWAP_WATTS=saif reads the full-load
# activity instead, as scripts/ir_grid.tcl does), and VSS is fed at the core edge of its
# pads as scripts/ir_grid.tcl feeds it.
source $::env(PROJECT_ROOT)/scripts/power_setup.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set watts [dict create]
if {$::env(SWAP_WATTS) eq "saif"} {
  # Control: the full-load activity, as scripts/ir_grid.tcl reads it
  read_saif -scope $::env(POWER_SCOPE) $::env(IR_SAIF)
  set pad_pins [get_pins -quiet -of_objects [get_cells u_pad_*]]
  set_power_activity -pins $pad_pins -density 0 -duty 0
  set_load 0 [all_outputs]
  set stream [open /dev/null]
} else {
  set stream [open $::env(SWAP_WATTS)]
}
while {[gets $stream line] >= 0} {
  lassign $line name value
  dict set watts $name $value
}
close $stream
set given 0
set total 0.0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $watts $name]} {
    psm::set_inst_power $inst [sta::cmd_scene] [dict get $watts $name]
    incr given
    set total [expr {$total + [dict get $watts $name]}]
  }
}
puts [format "load_swap: %d instances given %.3f mW" $given [expr {$total * 1e3}]]
foreach net {VDD VSS} voltage [list $::env(IR_VDD) 0.0] pattern {u_pad_vdd_* u_pad_vss_*} pin {vdd vss} {
  set feeds {}
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} { continue }
    set box [[$inst findITerm $pin] getBBox]
    set die [$block getDieArea]
    set cx [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set mx [expr {([$die xMin] + [$die xMax]) / 2.0}]
    set my [expr {([$die yMin] + [$die yMax]) / 2.0}]
    set width [expr {min([$box dx], [$box dy]) / double($dbu)}]
    if {abs($cx - $mx) / [$die dx] > abs($cy - $my) / [$die dy]} {
      set fx [expr {$cx < $mx ? [$box xMax] : [$box xMin]}]; set fy $cy
    } else {
      set fx $cx; set fy [expr {$cy < $my ? [$box yMax] : [$box yMin]}]
    }
    lappend feeds [format "%.3f, %.3f, %.3f, %.3f" [expr {$fx / $dbu}] [expr {$fy / $dbu}] $width $voltage]
  }
  set handle [open $::env(IR_WORK)/$net.vsrc w]
  puts $handle [join $feeds "\n"]
  close $handle
  set_pdnsim_net_voltage -net $net -voltage $voltage
}
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $::env(IR_WORK)/$net.vsrc -voltage_file $::env(IR_WORK)/$net.voltage
  puts "load_swap: solved $net"
}
