# Ground grid currents under a plain load

# Read the database
# It is only read, and every change below stays in this session.
read_db $::env(TRACE_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set out $::env(TRACE_OUT)
file mkdir $out

# Set the kit's layer resistances
# The database's layers hold the flow's signal-wire fits, so the technology
# LEF's values are set for the session and the solver prints what it used.
set lef [file join $::env(PDK_ROOT) ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef]
set handle [open $lef]
set layer ""
set kit {}
foreach line [split [read $handle] "\n"] {
  if {[regexp {^LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer $name
  } elseif {[regexp {^END\s+(\S+)\s*$} $line -> name] && $name eq $layer} {
    set layer ""
  } elseif {$layer ne "" && [regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)\s*;} $line -> ohms]} {
    dict set kit $layer $ohms
  }
}
close $handle
foreach name {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2} {
  if {![dict exists $kit $name]} {
    error "pin_model: $lef gives no resistance for $name"
  }
  [$tech findLayer $name] setResistance [dict get $kit $name]
}
set_debug_level PSM resistance 1
puts "pin_model: kit resistances $kit"

# Take the chosen cells' pins off the ground net
# With TRACE_AS_WIRES set, their pin rectangles stay on the net as plain
# wires, so the metal is the same and only the pin's own node goes away.
set detached 0
set wire_boxes 0
set vss [$block findNet VSS]
if {$::env(TRACE_DETACH) ne ""} {
  set as_wires [expr {[info exists ::env(TRACE_AS_WIRES)] && $::env(TRACE_AS_WIRES) ne ""}]
  if {$as_wires} {
    set wire [odb::dbSWire_create $vss ROUTED]
  }
  foreach iterm [$vss getITerms] {
    set inst [$iterm getInst]
    if {![string match $::env(TRACE_DETACH) [[$inst getMaster] getName]]} {
      continue
    }
    if {$as_wires} {
      lassign [$inst getOrigin] origin_x origin_y
      set orient [$inst getOrient]
      if {[lsearch -exact {R0 MX MY R180} $orient] < 0} {
        error "pin_model: [$inst getName] has orientation $orient"
      }
      set flip_x [expr {$orient in {MY R180} ? -1 : 1}]
      set flip_y [expr {$orient in {MX R180} ? -1 : 1}]
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
          set x0 [expr {$origin_x + $flip_x * [$box xMin]}]
          set x1 [expr {$origin_x + $flip_x * [$box xMax]}]
          set y0 [expr {$origin_y + $flip_y * [$box yMin]}]
          set y1 [expr {$origin_y + $flip_y * [$box yMax]}]
          odb::dbSBox_create $wire [$box getTechLayer] [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] \
            [expr {max($x0, $x1)}] [expr {max($y0, $y1)}] STRIPE
          incr wire_boxes
        }
      }
    }
    $iterm disconnect
    incr detached
  }
}
puts "pin_model: $detached VSS pins of '$::env(TRACE_DETACH)' taken off the net, $wire_boxes of their rectangles kept as wires"

# Spread the load over the logic cells by area
# Decaps, fillers, pads and macros draw nothing here.
set cells {}
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [string match sg13g2_decap_* [$master getName]]
      || [string match sg13g2_fill_* [$master getName]]} {
    continue
  }
  set cell_area [expr {double([$master getWidth]) * [$master getHeight]}]
  lappend cells $inst $cell_area
  set area [expr {$area + $cell_area}]
}
set scene [sta::cmd_scene]
foreach {inst cell_area} $cells {
  psm::set_inst_power $inst $scene [expr {$::env(TRACE_MW) * 1e-3 * $cell_area / $area}]
}
puts "pin_model: $::env(TRACE_MW) mW over [expr {[llength $cells] / 2}] cells"

# Solve the ground grid from its pad pins
set_pdnsim_net_voltage -net VDD -voltage 1.2
set_pdnsim_net_voltage -net VSS -voltage 0
analyze_power_grid -net VSS -voltage_file $out/VSS.voltage.csv -enable_em -em_outfile $out/VSS.current.csv
puts "pin_model: done"
