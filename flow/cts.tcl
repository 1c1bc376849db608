# Repair after the clock tree

# Split long clock leaves
# The tree builder clusters registers only on nets of over 200 sinks, and
# ends a smaller tree once a branch holds 8 sinks, however far apart they
# lie. A leaf then ran 1,094 um from its buffer (run make_signoff2). Clock
# pins over 150 um from their driver are gathered, up to 8 within 100 um of
# the farthest one, under a buffer at their centre.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set leaf_reach [expr {150 * $dbu}]
set group_reach [expr {100 * $dbu}]
set clock_nets {}
foreach clock [all_clocks] {
  foreach net [sta::find_clk_nets $clock] {
    dict set clock_nets $net 1
  }
}
set split 0
foreach net [dict keys $clock_nets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set far {}
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {![$iterm isInputSignal] || [regexp {^sg13g2_(buf|inv)_} $master]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$distance > $leaf_reach} {
      lappend far [list $iterm $x $y $distance]
    }
  }

  # Group from the farthest pin inwards
  set far [lsort -integer -decreasing -index 3 $far]
  while {[llength $far]} {
    lassign [lindex $far 0] anchor anchor_x anchor_y
    set group {}
    set rest {}
    foreach load $far {
      lassign $load iterm x y
      if {[llength $group] < 8 && abs($x - $anchor_x) + abs($y - $anchor_y) <= $group_reach} {
        lappend group $load
      } else {
        lappend rest $load
      }
    }
    set far $rest
    set sum_x 0
    set sum_y 0
    set pins {}
    foreach load $group {
      lassign $load iterm x y
      incr sum_x $x
      incr sum_y $y
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }

    # Name the buffer, since insert_buffer crashes on a single load without one
    set count [llength $group]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins \
      -buffer_name clkleaf_$split -net_name clkleaf_net_$split \
      -location [list [expr {double($sum_x) / $count / $dbu}] [expr {double($sum_y) / $count / $dbu}]]
    incr split
  }
}
puts "cts: $split buffers on long clock leaves"

# Cap clock drivers at 8 loads
source $::env(FLOW_DIR)/clock_fanout.tcl

# Read the constraints again with the tree built
set ::clock_tree_built 1
read_sdc $::env(FLOW_DIR)/flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup and hold on the propagated tree
repair_timing_helper

# Repair hold once more
# After the leaves were split, the first pass stopped with RSZ-0064 and left
# the ADC capture inputs 1.07 ns short of hold (run cts_leaves). A second
# pass on the same database closed them with 2 buffers.
repair_timing_helper -hold

# Legalize the repair buffers
detailed_placement
check_placement -verbose
global_connect
source $::env(FLOW_DIR)/check_supplies.tcl
