# Metal-only change of layout revision 2

# The patch (scripts/rev2_patch.py) names the frozen layout's nets that the
# change reads and the spare-kit cells that it needs. This stage takes those
# cells from the spare clusters nearest the unit that each gate joins (the
# register file or the framer), connects them, and reroutes only the nets
# whose pins change. No cell is added, removed, moved or resized, and the
# fill and decaps stay in place.
read_db $::env(REV2_IN)
source $::env(REV2_PATCH)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Names of the frozen layout keep the netlist's escaped brackets
proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [[ord::get_db_block] findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    error "rev2: no net $name"
  }
  return $net
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "rev2: no cell $name"
  }
  return $inst
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Record each net's pins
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

# Find the STATUS flip-flops and their centre
set status_flops {}
foreach inst [$block getInsts] {
  if {[string match {u_core.u_reg_file.status\\\[*} [$inst getName]]} {
    lappend status_flops $inst
  }
}
if {[llength $status_flops] == 0} {
  error "rev2: no STATUS flip-flops found"
}
set sum_x 0
set sum_y 0
foreach inst $status_flops {
  lassign [centre $inst] x y
  incr sum_x $x
  incr sum_y $y
}
set home_x(register_file) [expr {$sum_x / [llength $status_flops]}]
set home_y(register_file) [expr {$sum_y / [llength $status_flops]}]
puts [format "rev2: %d STATUS flip-flops centred at (%.1f, %.1f) um" [llength $status_flops] \
  [expr {double($home_x(register_file)) / $dbu}] [expr {double($home_y(register_file)) / $dbu}]]

# Find the framer's channel B flip-flop
set framer_home ""
foreach inst [$block getInsts] {
  if {[string match {u_core.u_out_framer.chan_b_on*} [$inst getName]]} {
    set framer_home $inst
  }
}
if {$framer_home eq ""} {
  error "rev2: no channel B flip-flop of the framer found"
}
lassign [centre $framer_home] home_x(framer) home_y(framer)
puts [format "rev2: framer home [$framer_home getName] at (%.1f, %.1f) um" \
  [expr {double($home_x(framer)) / $dbu}] [expr {double($home_y(framer)) / $dbu}]]

# Rank the spare clusters by distance from each unit
set cluster_cells [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(spare_c\d+_r\d+|spare_g\d+)_(\w+)$} [$inst getName] -> cluster kind]} {
    dict lappend cluster_cells $cluster $inst
  }
}
foreach group {register_file framer} {
  set ranked($group) {}
  foreach cluster [dict keys $cluster_cells] {
    set tie [$block findInst ${cluster}_tielo]
    lassign [centre $tie] x y
    lappend ranked($group) [list [expr {hypot($x - $home_x($group), $y - $home_y($group))}] $cluster]
  }
  set ranked($group) [lsort -real -index 0 $ranked($group)]
}

# Take each cell from the nearest cluster that still has one of its kind
set kit_kind {dff dff inv inv0 nand2 nand2 nor2 nor2 and2 and2 or2 or2 xor2 xor2 mux2 mux2 buf buf0}
set taken [dict create]
set used {}
foreach gate $rev2_gates {
  lassign $gate name kind pins group
  set spare ""
  foreach entry $ranked($group) {
    set cluster [lindex $entry 1]
    set candidate [$block findInst ${cluster}_[dict get $kit_kind $kind]]
    if {$candidate ne "NULL" && ![dict exists $taken [$candidate getName]]} {
      set spare $candidate
      break
    }
  }
  if {$spare eq ""} {
    error "rev2: no spare $kind left for $name"
  }
  dict set taken [$spare getName] $name
  lappend used [list $spare $cluster $name $kind $group]
  puts [format "rev2: %-14s %-6s %s, %.0f um from the %s" $name $kind [$spare getName] [expr {[lindex $entry 0] / $dbu}] \
    [string map {_ " "} $group]]
}
foreach entry $used {
  lassign $entry spare cluster name kind group
  set cell($name) $spare
  set cluster_of($name) $cluster
}

# Start the incremental route ahead of the edits
source $::env(PROJECT_ROOT)/flow/layers.tcl
global_route -start_incremental

# Create each cell's output nets
proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] ne "Q_N"} {
      return $iterm
    }
  }
  error "rev2: [$inst getName] has no output"
}
foreach entry $used {
  lassign $entry spare cluster name kind group
  $spare setDoNotTouch 0
  set net_of($name) [odb::dbNet_create $block rev2_$name]
  [output_pin $spare] connect $net_of($name)
  if {$kind eq "dff" && ([string match "* ${name}_n*" $rev2_gates] || [string match "* ${name}_n*" $rev2_rewires])} {
    set net_of(${name}_n) [odb::dbNet_create $block rev2_${name}_n]
    [$spare findITerm Q_N] connect $net_of(${name}_n)
  }
}

# Connect the inputs
# An input left on "tie_low" stays on its cluster's tie-low net. A net with
# copies of equal function is taken from the copy whose driver is nearest the
# spare cell and still has room under the fanout limit.
set fanout_limit 8
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
proc input_net {label cluster spare} {
  upvar 1 net_of net_of rev2_nets rev2_nets rev2_choices rev2_choices fanout_limit limit
  if {$label eq "tie_low"} {
    return [find_net ${cluster}_low]
  }
  if {[info exists net_of($label)]} {
    return $net_of($label)
  }
  if {[dict exists $rev2_choices $label]} {
    lassign [centre $spare] x y
    set best ""
    foreach name [dict get $rev2_choices $label] {
      set net [find_net $name]
      set driver [driver_of $net]
      if {$driver eq "" || [llength [$net getITerms]] - 1 >= $limit} {
        continue
      }
      lassign [centre $driver] driver_x driver_y
      set distance [expr {hypot($driver_x - $x, $driver_y - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $net]
      }
    }
    if {$best eq ""} {
      error "rev2: no copy of $label has room"
    }
    return [lindex $best 1]
  }
  if {[dict exists $rev2_nets $label]} {
    return [find_net [dict get $rev2_nets $label]]
  }
  error "rev2: no net for $label"
}
foreach cluster [lsort -unique [lmap entry $used {lindex $entry 1}]] {
  [find_net ${cluster}_low] setDoNotTouch 0
}
foreach gate $rev2_gates {
  lassign $gate name kind pins group
  set spare $cell($name)
  foreach {pin label} $pins {
    set iterm [$spare findITerm $pin]
    $iterm disconnect
    set net [input_net $label $cluster_of($name) $spare]
    $iterm connect $net
    puts "rev2: $name/$pin from [$net getName]"
  }
}

# Clock, reset and scan enable of the new flip-flops
# Each comes from a net that already serves the unit's flip-flops, with room
# under the Liberty fanout limit of 8. The register file's take the STATUS
# leaf and the reset and scan-enable nets with the most room; the framer's,
# spread over a wider area, take those of the framer flip-flop nearest them.
proc net_with_room {pin flops needed} {
  upvar 1 fanout_limit limit
  set best ""
  set best_room 0
  foreach inst $flops {
    set net [[$inst findITerm $pin] getNet]
    set room [expr {$limit - ([llength [$net getITerms]] - 1)}]
    if {$room >= $needed && $room > $best_room} {
      set best $net
      set best_room $room
    }
  }
  return $best
}
proc nearest_net_with_room {pin flops needed x y} {
  upvar 1 fanout_limit limit
  set ranked {}
  foreach inst $flops {
    lassign [centre $inst] flop_x flop_y
    lappend ranked [list [expr {hypot($flop_x - $x, $flop_y - $y)}] $inst]
  }
  foreach entry [lsort -real -index 0 $ranked] {
    set net [[[lindex $entry 1] findITerm $pin] getNet]
    if {$limit - ([llength [$net getITerms]] - 1) >= $needed} {
      return $net
    }
  }
  return ""
}
foreach group {register_file framer} {
  set new_flops($group) {}
}
foreach entry $used {
  lassign $entry spare cluster name kind group
  if {$kind eq "dff"} {
    lappend new_flops($group) $spare
  }
}
proc clock_gate {net} {
  for {set step 0} {$step < 16} {incr step} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    if {[string match *lgcp* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}
foreach {group pattern} {register_file u_core.u_reg_file.* framer u_core.u_out_framer.*} {
  set unit_flops($group) {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [$inst findITerm SCE] ne "NULL"} {
      lappend unit_flops($group) $inst
    }
  }
}

# The framer's copies load on m_first whatever else the framer does, so they
# take only leaves of the framer's root gate, not those behind the clock
# gates that synthesis made of the framer's enables, and only a reset net
# that the reset tree drives, not the tie cell of a flip-flop without reset
set root_flops {}
foreach inst $unit_flops(framer) {
  set gate [clock_gate [[$inst findITerm CLK] getNet]]
  set reset [driver_of [[$inst findITerm RESET_B] getNet]]
  if {[string match *u_gate_framer* $gate] && $reset ne "" && ![string match sg13g2_tie* [[$reset getMaster] getName]]} {
    lappend root_flops $inst
  }
}
if {[llength $root_flops] == 0} {
  error "rev2: no framer flip-flop on the framer's root gate with a reset"
}
puts "rev2: [llength $root_flops] of [llength $unit_flops(framer)] framer flip-flops on the root gate's leaves with a reset"
set unit_flops(framer) $root_flops
foreach group {register_file framer} {
  set flops $new_flops($group)
  if {[llength $flops] == 0} {
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach flop $flops {
    lassign [centre $flop] x y
    incr sum_x $x
    incr sum_y $y
  }
  set near_x [expr {$sum_x / [llength $flops]}]
  set near_y [expr {$sum_y / [llength $flops]}]
  if {$group eq "register_file"} {
    set clock_net($group) [net_with_room CLK $status_flops [llength $flops]]
  } else {
    set clock_net($group) [nearest_net_with_room CLK $unit_flops($group) [llength $flops] $near_x $near_y]
  }
  if {$clock_net($group) eq ""} {
    error "rev2: no leaf of the $group clock has room for [llength $flops] flip-flops"
  }
  puts "rev2: $group clock leaf [$clock_net($group) getName]"
  foreach flop $flops {
    foreach {pin} {CLK RESET_B SCE} {
      [$flop findITerm $pin] disconnect
    }
    [$flop findITerm CLK] connect $clock_net($group)
    if {$group eq "register_file"} {
      set reset_net [net_with_room RESET_B $unit_flops($group) 1]
      set enable_net [net_with_room SCE $unit_flops($group) 1]
    } else {
      lassign [centre $flop] x y
      set reset_net [nearest_net_with_room RESET_B $unit_flops($group) 1 $x $y]
      set enable_net [nearest_net_with_room SCE $unit_flops($group) 1 $x $y]
    }
    if {$reset_net eq "" || $enable_net eq ""} {
      error "rev2: no reset or scan-enable net of the $group has room"
    }
    [$flop findITerm RESET_B] connect $reset_net
    [$flop findITerm SCE] connect $enable_net
    puts "rev2: [$flop getName] reset [$reset_net getName], scan enable [$enable_net getName]"
  }
}

# Stitch each unit's new flip-flops into the chain ahead of a flip-flop on
# the same clock leaf, so that the hops between them see no skew
foreach group {register_file framer} {
  if {[llength $new_flops($group)] == 0} {
    continue
  }
  set next ""
  foreach inst [$clock_net($group) getITerms] {
    set flop [$inst getInst]
    if {[lsearch $new_flops($group) $flop] < 0 && [$flop findITerm SCD] ne "NULL"} {
      set scan_net [[$flop findITerm SCD] getNet]
      set source $scan_net
      for {set step 0} {$step < 8} {incr step} {
        set driver ""
        foreach iterm [$source getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
          }
        }
        if {$driver eq "" || [[$driver getMaster] getName] ni {sg13g2_dlygate4sd3_1 sg13g2_buf_1 sg13g2_buf_2}} {
          break
        }
        set source [[$driver findITerm A] getNet]
      }
      if {$driver ne "" && [$driver findITerm SCD] ne "NULL"} {
        set next $flop
        break
      }
    }
  }
  if {$next eq ""} {
    error "rev2: no chain member on the clock leaf [$clock_net($group) getName] with a flip-flop ahead of it"
  }
  set scan_in [[$next findITerm SCD] getNet]
  puts "rev2: new $group flip-flops go into the chain between [$driver getName] and [$next getName]"
  [$next findITerm SCD] disconnect
  foreach flop $new_flops($group) {
    [$flop findITerm SCD] disconnect
    [$flop findITerm SCD] connect $scan_in
    set scan_in [[$flop findITerm Q] getNet]
  }
  [$next findITerm SCD] connect $scan_in
}

# Move the rewired pins of the frozen cells onto the new gates
foreach rewire $rev2_rewires {
  lassign $rewire inst_name pin name
  set iterm [[find_inst $inst_name] findITerm $pin]
  puts "rev2: $inst_name/$pin from [[$iterm getNet] getName] to [$net_of($name) getName]"
  $iterm disconnect
  $iterm connect $net_of($name)
}
foreach cluster [lsort -unique [lmap entry $used {lindex $entry 1}]] {
  [find_net ${cluster}_low] setDoNotTouch 1
}

# Unroute every net whose pins changed
set touched [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before_pins $name] || [dict get $before_pins $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "rev2: [llength $used] spare cells used, [dict size $touched] nets rerouted: [lsort [dict keys $touched]]"
global_route -end_incremental -congestion_report_file $::env(REV2_REPORTS)/rev2_congestion.rpt

# Route the touched nets
# Antenna repair would add diodes, which a metal-only change cannot, so a
# violation stops the stage.
detailed_route -verbose 1 -output_drc $::env(REV2_REPORTS)/rev2_drc.rpt -drc_report_iter_step 1
if {[check_antennas]} {
  error "rev2: the rerouted nets break the antenna rules"
}

# Supplies and the result
global_connect
source $::env(PROJECT_ROOT)/flow/check_supplies.tcl
set unrouted 0
foreach net [dict values $touched] {
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    puts "rev2: [$net getName] is unrouted"
    incr unrouted
  }
}
if {$unrouted > 0} {
  error "rev2: $unrouted nets are unrouted"
}

# List the spares used, for the floorplan, scan and gating checks
set stream [open $::env(REV2_SPARES) w]
puts $stream "instance,master,cluster,function"
foreach entry $used {
  lassign $entry spare cluster name kind group
  puts $stream "[$spare getName],[[$spare getMaster] getName],$cluster,$name"
}
close $stream
write_db $::env(REV2_OUT)
puts "rev2: wrote $::env(REV2_OUT) and $::env(REV2_SPARES)"
