# IR drop at full load

source [file dirname [info script]]/power_setup.tcl

# Annotate the full-load activity
read_saif -scope $::env(POWER_SCOPE) $::env(IR_SAIF)
puts "ir_grid: activity full"
report_activity_annotation -report_unannotated
puts "ir_grid: activity end"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set middle_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2.0}]

set supplies [list VDD u_pad_vdd_* vdd $::env(IR_VDD) VSS u_pad_vss_* vss 0.0]
foreach {net pattern pin voltage} $supplies {

  # Feed each net at the core edge of its supply pads
  # A pad's supply pin spans the whole cell, so the feed is a square as wide
  # as the pad, centred on the edge that faces the core ring.
  set feeds {}
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} {
      continue
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net} {
      error "ir_grid: [$inst getName] has no $pin pin on $net"
    }
    set box [$iterm getBBox]
    set center_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set center_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set width [expr {min([$box dx], [$box dy]) / double($dbu)}]
    set across [expr {abs($center_x - $middle_x) / [$die dx]}]
    set along [expr {abs($center_y - $middle_y) / [$die dy]}]
    if {$across > $along} {
      set feed_x [expr {$center_x < $middle_x ? [$box xMax] : [$box xMin]}]
      set feed_y $center_y
    } else {
      set feed_x $center_x
      set feed_y [expr {$center_y < $middle_y ? [$box yMax] : [$box yMin]}]
    }
    lappend feeds [format "%.3f, %.3f, %.3f, %.3f" [expr {$feed_x / $dbu}] [expr {$feed_y / $dbu}] $width $voltage]
    puts [format "ir_grid: feed %s %s %.3f %.3f %.3f" $net [$inst getName] [expr {$feed_x / $dbu}] [expr {$feed_y / $dbu}] $width]
  }
  if {[llength $feeds] == 0} {
    error "ir_grid: no pad matches $pattern"
  }
  set handle [open $::env(IR_WORK)/$net.vsrc w]
  puts $handle [join $feeds "\n"]
  close $handle
}

# Leave the pad cells out of the core grid's load
# The solver charges a cell's whole power to the net it analyses, and most pad
# power is the bond load on the I/O supply, so the pad pins get no activity
# and the outputs no load here. The forwarded clock keeps its clock activity,
# so its pad still adds its own internal power. The pads stay on the grid,
# since their rails join it.
set pad_pins [get_pins -quiet -of_objects [get_cells u_pad_*]]
set_power_activity -pins $pad_pins -density 0 -duty 0
set_load 0 [all_outputs]
puts "ir_grid: [llength $pad_pins] pad pins left out of the load"

# Give the solver the kit's layer resistances
# The solver prefers the estimator's layer values to the technology's, and
# both setRC.tcl and the values the flow stores in the database are fits for
# signal wires (Metal1 ten times the kit's sheet resistance, the vias a
# tenth), so the kit's values are set for every corner and the solver prints
# back the ones it used.
set tech [ord::get_db_tech]
foreach {name ohms} $::env(IR_LAYER_OHMS) {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    error "ir_grid: no layer $name in the database"
  }
  $layer setResistance $ohms
  foreach corner [sta::scenes] {
    if {[$layer getType] eq "ROUTING"} {
      set per_metre [expr {$ohms / ([$layer getWidth] / double($dbu) * 1e-6)}]
      est::set_layer_rc_cmd $layer $corner $per_metre [est::layer_capacitance $layer $corner]
    } else {
      est::set_layer_rc_cmd $layer $corner $ohms 0.0
    }
  }
}
set_debug_level PSM resistance 1

# Solve each grid
foreach {net pattern pin voltage} $supplies {
  set_pdnsim_net_voltage -net $net -voltage $voltage
  analyze_power_grid -net $net -vsrc $::env(IR_WORK)/$net.vsrc -voltage_file $::env(IR_WORK)/$net.voltage \
    -error_file $::env(IR_WORK)/$net.errors
  puts "ir_grid: solved $net"
}

# List the outlines to draw
puts "ir_grid: die [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"
set core [$block getCoreArea]
puts "ir_grid: core [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]"
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {$type eq "BLOCK"} {
    set kind macro
  } elseif {[string match PAD* $type] && [string match u_pad_* [$inst getName]]} {
    set kind pad
  } else {
    continue
  }
  set box [$inst getBBox]
  puts "ir_grid: $kind [$inst getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
}
puts "ir_grid: done"
