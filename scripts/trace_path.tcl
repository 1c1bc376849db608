# Setup path trace

# Settings
foreach name {TRACE_ODB TRACE_SPEF TRACE_ENDPOINTS TRACE_REPORT PROJECT_ROOT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "trace: $name is not set"
  }
}
set root $::env(PROJECT_ROOT)
set sdc [expr {[info exists ::env(TRACE_SDC)] ? $::env(TRACE_SDC) : "$root/constraints/func.sdc"}]
set corner [expr {[info exists ::env(TRACE_CORNER)] ? $::env(TRACE_CORNER) : "slow"}]
set history [expr {[info exists ::env(TRACE_HISTORY)] ? $::env(TRACE_HISTORY) : {}}]
if {![info exists ::env(PLATFORM_DIR)]} {
  set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/ihp-sg13g2
}
foreach file [concat [list $::env(TRACE_ODB) $::env(TRACE_SPEF) $sdc $root/flow/layer_rc.tcl] $history] {
  if {![file readable $file]} {
    error "trace: cannot read $file"
  }
}

# Load the corner and the constraints
source $root/flow/corner_libs.tcl
read_db $::env(TRACE_ODB)
source $root/flow/strict_sdc.tcl
read_sdc $sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the endpoints
set ends {}
foreach pattern $::env(TRACE_ENDPOINTS) {
  set found [get_pins -quiet $pattern]
  if {![llength $found]} {
    set found [get_ports -quiet $pattern]
  }
  if {![llength $found]} {
    error "trace: endpoint pattern $pattern matches nothing"
  }
  lappend ends {*}$found
}
puts "trace: [llength $ends] endpoints"

set stream [open $::env(TRACE_REPORT) w]
proc say {text} {
  puts $::stream $text
}
proc capture {command} {
  sta::redirect_string_begin
  uplevel 1 $command
  return [sta::redirect_string_end]
}

# Slack of every endpoint and the stages of a path
proc endpoint_slacks {ends} {
  set slacks {}
  foreach pin $ends {
    set path [lindex [find_timing_paths -path_delay max -to $pin] 0]
    if {$path eq ""} {
      error "trace: no setup path ends at [get_full_name $pin]"
    }
    dict set slacks [get_full_name $pin] [get_property $path slack]
  }
  return $slacks
}

# Copy a path out of the timer, whose path objects go stale at its next search
proc path_data {path} {
  set points {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set driving [expr {[get_property $pin is_port] ? [get_property $pin direction] eq "input" : [get_property $pin direction] eq "output"}]
    set transition [expr {[$point edge] eq "^" ? "rise" : "fall"}]
    set slew [expr {[[lindex [$pin vertices] end] slew $transition max] * 1e9}]
    lappend points [list [get_full_name $pin] $driving [get_property $point arrival] $slew]
  }
  return [dict create slack [get_property $path slack] start [get_full_name [get_property $path startpoint]] \
    end [get_full_name [get_property $path endpoint]] points $points]
}

# Pair each driver pin of a path with its load, as driver net load arrivals slews cell delay
proc path_stages {data} {
  set stages {}
  set points [dict get $data points]
  for {set i 0} {$i + 1 < [llength $points]} {incr i} {
    lassign [lindex $points $i] from driving from_arrival from_slew
    lassign [lindex $points [expr {$i + 1}]] to - to_arrival to_slew
    if {!$driving} {
      continue
    }
    # The launching register's own delay is left to the full report
    set cell_delay -
    if {$i > 0} {
      set cell_delay [format %.3f [expr {$from_arrival - [lindex $points [expr {$i - 1}] 2]}]]
    }
    set net [get_nets -quiet -of_objects [pin_object $from]]
    if {$net eq ""} {
      set net [get_nets -of_objects [pin_object $to]]
    }
    lappend stages [list $from [get_full_name $net] $to $from_arrival $to_arrival $from_slew $to_slew $cell_delay]
  }
  return $stages
}
proc pin_object {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports $name]
  }
  return $pin
}

# The same pins under another parasitic model
proc through_args {data} {
  set through {}
  foreach point [lrange [dict get $data points] 1 end-1] {
    lappend through -through [pin_object [lindex $point 0]]
  }
  return $through
}
proc same_path {data} {
  set again [lindex [find_timing_paths -path_delay max -from [pin_object [dict get $data start]] \
    {*}[through_args $data] -to [pin_object [dict get $data end]]] 0]
  if {$again eq ""} {
    error "trace: the path cannot be found again"
  }
  return [path_data $again]
}
proc path_report {data} {
  return [capture [list report_checks -path_delay max -from [pin_object [dict get $data start]] \
    {*}[through_args $data] -to [pin_object [dict get $data end]] -fields {slew cap fanout} -digits 3]]
}

# Wire capacitance of a net as the timer sees it
proc wire_cap {net} {
  set text [capture [list report_net -digits 4 $net]]
  # A range (min-max) reads as its larger end
  set number {[0-9.]+(?:e[-+]?[0-9]+)?}
  if {![regexp "Wire capacitance:\\s+($number)(?:-($number))?\\s" $text -> low high]} {
    error "trace: cannot read the wire capacitance of $net"
  }
  return [expr {$high eq "" ? $low : $high}]
}

# Time on the extracted parasitics
read_spef $::env(TRACE_SPEF)
set unannotated [capture {report_parasitic_annotation}]
set extracted_slacks [endpoint_slacks $ends]
set worst [path_data [lindex [find_timing_paths -path_delay max -to $ends -sort_by_slack] 0]]
set extracted_report [path_report $worst]
set extracted_stages [path_stages $worst]
set extracted_caps {}
foreach stage $extracted_stages {
  dict set extracted_caps [lindex $stage 1] [wire_cap [lindex $stage 1]]
}
puts [format "trace: worst slack %.3f ns on extracted parasitics" [dict get $worst slack]]

# Time the same database on placement estimates
source $root/flow/layer_rc.tcl
estimate_parasitics -placement
set estimated_slacks [endpoint_slacks $ends]
set estimated_worst [path_data [lindex [find_timing_paths -path_delay max -to $ends -sort_by_slack] 0]]
set again [same_path $worst]
set estimated_report [path_report $again]
set estimated_stages [path_stages $again]
set estimated_caps {}
foreach stage $estimated_stages {
  dict set estimated_caps [lindex $stage 1] [wire_cap [lindex $stage 1]]
}
puts [format "trace: same path %.3f ns on placement estimates" [dict get $again slack]]

# Time the routes at the layer values
# On a routed database these estimates matched the routed lengths at
# flow/layer_rc.tcl's values (run trace_interp_b), so they show a detour that
# routing keeps as the repair after global route sees it.
source $root/flow/layers.tcl
global_route
estimate_parasitics -global_routing
set routed_slacks [endpoint_slacks $ends]
set routed [same_path $worst]
set routed_report [path_report $routed]
set routed_stages [path_stages $routed]
puts [format "trace: same path %.3f ns on the routes at the layer values" [dict get $routed slack]]

# Geometry of a net: pins, half-perimeter, length by layer and vias
proc box_center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}
proc net_pins {net} {
  set driver {}
  set loads {}
  foreach iterm [$net getITerms] {
    set label "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] ([[[$iterm getInst] getMaster] getName])"
    set place [box_center [$iterm getBBox]]
    if {[$iterm isOutputSignal]} {
      lappend driver [list $label {*}$place]
    } else {
      lappend loads [list $label {*}$place]
    }
  }
  foreach bterm [$net getBTerms] {
    set place [box_center [$bterm getBBox]]
    if {[$bterm getIoType] eq "INPUT"} {
      lappend driver [list "port [$bterm getName]" {*}$place]
    } else {
      lappend loads [list "port [$bterm getName]" {*}$place]
    }
  }
  return [list $driver $loads]
}
proc half_perimeter {pins} {
  set xs [lmap pin $pins {lindex $pin 1}]
  set ys [lmap pin $pins {lindex $pin 2}]
  if {[llength $xs] < 2} {
    return 0.0
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}
proc layer_cap {lengths} {
  set cap 0.0
  dict for {name length} $lengths {
    set layer [[ord::get_db_tech] findLayer $name]
    set cap [expr {$cap + $length * 1e6 * [est::layer_capacitance $layer [lindex [get_scenes] 0]]}]
  }
  return $cap
}
proc routed_layers {net} {
  set lengths [dict create]
  set vias 0
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return [list $lengths $vias]
  }
  set walker [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $walker begin $wire
  while {[$walker getNextPath $path]} {
    while {[$walker getNextShape $shape]} {
      set box [$shape cget -shape]
      if {[$box isVia]} {
        incr vias
        continue
      }
      # A segment's box runs half a width past each end point
      set dx [expr {[$box xMax] - [$box xMin]}]
      set dy [expr {[$box yMax] - [$box yMin]}]
      set length [expr {(max($dx, $dy) - min($dx, $dy)) / double($::dbu)}]
      set layer [[$shape cget -layer] getName]
      if {![dict exists $lengths $layer]} {
        dict set lengths $layer 0.0
      }
      dict set lengths $layer [expr {[dict get $lengths $layer] + $length}]
    }
  }
  return [list $lengths $vias]
}

# Reports
say "Path trace: [file tail $::env(TRACE_ODB)], corner $corner, [file tail $sdc]"
say "extracted: [file normalize $::env(TRACE_SPEF)]"
say "estimated: estimate_parasitics -placement after flow/layer_rc.tcl"
say ""
say [string trimright [lindex [split [string trim $unannotated] \n] 0]]
say ""
say [format "%-60s %10s %10s %10s %10s" endpoint extracted estimated gap routes]
foreach name [dict keys $extracted_slacks] {
  set ex [dict get $extracted_slacks $name]
  set es [dict get $estimated_slacks $name]
  say [format "%-60s %10.3f %10.3f %10.3f %10.3f" $name $ex $es [expr {$es - $ex}] [dict get $routed_slacks $name]]
}
say ""
say [format "same path: extracted %.3f ns, placement estimates %.3f ns, routes at the layer values %.3f ns" \
  [dict get $worst slack] [dict get $again slack] [dict get $routed slack]]
say ""
say [format "worst on placement estimates: %.3f ns, %s -> %s" [dict get $estimated_worst slack] \
  [dict get $estimated_worst start] [dict get $estimated_worst end]]
say ""

# Net table: one line a net on the path
set dbnets {}
say [format "%-4s %-40s %3s %7s %7s %6s %4s  %-30s %7s %7s %7s %7s %7s %7s %7s %7s %7s %7s %7s %7s" \
  net name fo hpwl routed detour vias layers cap_x cap_e cap_l cell_x cell_e cell_l wire_x wire_e wire_l \
  slew_x slew_e slew_l]
set index 0
foreach stage $extracted_stages other $estimated_stages layered $routed_stages {
  lassign $stage driver name load from_arrival to_arrival from_slew to_slew cell_delay
  lassign $other - - - est_from est_to - est_slew est_cell
  lassign $layered - - - routed_from routed_to - routed_slew routed_cell
  incr index
  set net [sta::sta_to_db_net [get_nets $name]]
  if {$net eq "NULL"} {
    error "trace: net $name is not in the database"
  }
  lappend dbnets $net
  lassign [net_pins $net] drivers loads
  set hpwl [half_perimeter [concat $drivers $loads]]
  lassign [routed_layers $net] lengths vias
  set routed 0.0
  set by_layer {}
  foreach layer [lsort [dict keys $lengths]] {
    set routed [expr {$routed + [dict get $lengths $layer]}]
    lappend by_layer [format "%s:%.0f" [string map {Metal M} $layer] [dict get $lengths $layer]]
  }
  set detour [expr {$hpwl > 0 ? $routed / $hpwl : 0}]
  say [format "%-4s %-40s %3d %7.1f %7.1f %6.2f %4d  %-30s %7.4f %7.4f %7.4f %7s %7s %7s %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f" \
    n$index $name [llength $loads] $hpwl $routed $detour $vias [join $by_layer " "] \
    [dict get $extracted_caps $name] [dict get $estimated_caps $name] [layer_cap $lengths] $cell_delay $est_cell $routed_cell \
    [expr {$to_arrival - $from_arrival}] [expr {$est_to - $est_from}] [expr {$routed_to - $routed_from}] \
    $to_slew $est_slew $routed_slew]
}
say ""
say "Columns: fo loads, hpwl and routed in um, wire capacitance in pF, delay of the"
say "driving cell, wire delay (arrival at the path's load minus arrival at the"
say "driver) and slew at the load in ns; _x on the extracted parasitics, _e on"
say "placement estimates, _l the routed lengths at flow/layer_rc.tcl's values."
say ""

# Pins of each net
set index 0
foreach net $dbnets {
  incr index
  lassign [net_pins $net] drivers loads
  say "n$index [$net getName]"
  foreach pin $drivers {
    say [format "  driver %-70s (%.1f, %.1f)" {*}$pin]
  }
  foreach pin $loads {
    say [format "  load   %-70s (%.1f, %.1f)" {*}$pin]
  }
}
say ""

# Follow the nets back through earlier databases
foreach file $history {
  set earlier [odb::dbDatabase_create]
  odb::read_db $earlier $file
  set earlier_block [[$earlier getChip] getBlock]
  say "In [file tail $file]:"
  set index 0
  foreach net $dbnets {
    incr index
    set old [$earlier_block findNet [$net getName]]
    if {$old eq "NULL"} {
      say [format "  n%-3d %-22s absent" $index [$net getName]]
      continue
    }
    lassign [net_pins $old] drivers loads
    set names [lmap pin [concat $drivers $loads] {regsub { \([^)]*\)$} [lindex $pin 0] {}}]
    set cells [lmap pin [concat $drivers $loads] {lindex $pin 0}]
    lassign [net_pins $net] now_drivers now_loads
    set now_names [lmap pin [concat $now_drivers $now_loads] {regsub { \([^)]*\)$} [lindex $pin 0] {}}]
    set now_cells [lmap pin [concat $now_drivers $now_loads] {lindex $pin 0}]
    set same [expr {[lsort $names] eq [lsort $now_names] ? "same pins" : "pins differ"}]
    if {$same eq "same pins" && [lsort $cells] ne [lsort $now_cells]} {
      set same "same pins, cells resized"
    }
    say [format "  n%-3d %-22s %s, loads %d, hpwl %.1f um, driver %s" $index [$net getName] $same \
      [llength $loads] [half_perimeter [concat $drivers $loads]] [lindex [lindex $drivers 0] 0]]
    foreach cell [lsort $cells] {
      if {$cell ni $now_cells} {
        say "         only then: $cell"
      }
    }
    foreach cell [lsort $now_cells] {
      if {$cell ni $cells} {
        say "         only now:  $cell"
      }
    }
  }

  # List the cells taken out since, with the signal nets they joined
  set removed {}
  foreach inst [$earlier_block getInsts] {
    if {[$block findInst [$inst getName]] ne "NULL"} {
      continue
    }
    set joined {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lappend joined [[$iterm getMTerm] getName]=[[$iterm getNet] getName]
      }
    }
    lappend removed [format "%s (%s) at (%.1f, %.1f) %s" [$inst getName] [[$inst getMaster] getName] \
      {*}[box_center [$inst getBBox]] [join $joined " "]]
  }
  say "  cells since removed: [llength $removed]"
  foreach line [lrange $removed 0 19] {
    say "    $line"
  }
  odb::dbDatabase_destroy $earlier
  say ""
}

# Full paths under both models
say "Extracted parasitics"
say $extracted_report
say "Placement estimates, same path"
say $estimated_report
say "Routes at the layer values, same path"
say $routed_report
close $stream
puts "trace: wrote $::env(TRACE_REPORT)"
