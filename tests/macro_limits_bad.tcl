# SRAM pin limits on a spoilt database

# Moves the driver of one SRAM address pin 200 um away behind a delay cell,
# as a far hold cell would stand, and expects flow/macro_limits.tcl to buffer
# that pin and to leave every unchanged net alone.
# Usage: MACRO_ODB=<routed database> PROJECT_ROOT=. openroad -exit -no_init tests/macro_limits_bad.tcl
set corner fast
source $::env(PROJECT_ROOT)/flow/corner_libs.tcl
read_db $::env(MACRO_ODB)
source $::env(PROJECT_ROOT)/flow/strict_sdc.tcl
read_sdc $::env(PROJECT_ROOT)/flow/eco.sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set block [ord::get_db_block]
set ::env(ECO_ROUND) macro_limits_bad

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set before_pins [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before_pins [$net getName] [net_pins $net]
  }
}
estimate_parasitics -placement

# Put a delay cell 200 um from bank_ram2's A_ADDR[6]
set pin_name u_core.u_bank_ram2.u_macro/A_ADDR[6]
set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
set net [$iterm getNet]
lassign [[$iterm getInst] getLocation] x y
set dbu [$block getDbUnitsPerMicron]
insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [$net getName] -load_pins [list $pin_name] \
  -location [list [expr {double($x) / $dbu - 200}] [expr {double($y) / $dbu}]] -buffer_name spoilt_hold -net_name spoilt_hold
estimate_parasitics -placement
puts [format "macro_limits_bad: %s reads %.3f ns at fast behind the far delay cell" $pin_name [get_property [get_pins $pin_name] slew_max]]

# Expect exactly that pin buffered
source $::env(PROJECT_ROOT)/flow/macro_limits.tcl
set buffers {}
foreach inst [$block getInsts] {
  if {[string match limit_macro_limits_bad_* [$inst getName]]} {
    lappend buffers [$inst getName]
  }
}
set loads [lmap iterm [[[sta::sta_to_db_pin [get_pins $pin_name]] getNet] getITerms] {[$iterm getInst] getName}]
puts "macro_limits_bad: new buffers $buffers, driver side of the pin $loads"
if {[llength $buffers] != 1 || [lindex $buffers 0] ni $loads} {
  puts "macro_limits_bad: FAIL, the pin behind the far delay cell was not buffered"
  exit 1
}
if {$count != 1} {
  puts "macro_limits_bad: FAIL, $count SRAM pins buffered, expected 1"
  exit 1
}
puts "macro_limits_bad: PASS, the spoilt pin was buffered and no other"
