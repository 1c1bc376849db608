# Cap the fanout of clock tree drivers at 8
# The tree builder stops an H-tree's levels by sink count and inserts no
# buffer on a level whose segment is shorter than the buffer distance, so
# one root buffer can drive every branch below it: in run make_chan,
# clkbuf_0__091516_ drove 16 branch buffers against the specification's
# fanout limit of 8. Here the loads of any clock net with more than 8 are
# split by halves along the longer side of their spread until each group
# holds 8 or fewer, and each group gets a buffer of the driver's own cell at
# its centre. Every load of such a net gains the same one stage, so the
# net's subtree stays balanced within itself; the repair that follows reads
# the tree as built. Antenna diodes are not loads.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fanout_limit 8

proc clock_fanout_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[regexp {^sg13g2_antenna} [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lappend loads [list $iterm $x $y]
  }
  return $loads
}

# Halve a list of loads along its longer side until each part is small enough
proc clock_fanout_split {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$span_x >= $span_y ? 1 : 2}]
  set sorted [lsort -integer -index $index $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat \
    [clock_fanout_split [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [clock_fanout_split [lrange $sorted $half end] $limit]]
}

set inserted 0
set nets_split 0
set pass 0
while 1 {
  set clock_nets {}
  foreach clock [all_clocks] {
    foreach net [sta::find_clk_nets $clock] {
      dict set clock_nets [$net getName] $net
    }
  }
  set over {}
  foreach name [lsort [dict keys $clock_nets]] {
    set net [dict get $clock_nets $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set loads [clock_fanout_loads $net]
    if {[llength $loads] > $fanout_limit} {
      lappend over [list $net $driver $loads]
    }
  }
  if {![llength $over]} {
    break
  }
  incr pass
  if {$pass > 3} {
    error "clock fanout: clock nets still over $fanout_limit loads after 3 passes"
  }
  foreach item $over {
    lassign $item net driver loads
    set master [[$driver getInst] getMaster]
    set cell [$master getName]
    if {![regexp {^sg13g2_buf_} $cell]} {
      set cell sg13g2_buf_8
    }
    puts "clock fanout: [$net getName] drives [llength $loads] loads from [[$driver getInst] getName] ($cell)"
    foreach group [clock_fanout_split $loads $fanout_limit] {
      set sum_x 0
      set sum_y 0
      set pins {}
      foreach load $group {
        lassign $load iterm x y
        incr sum_x $x
        incr sum_y $y
        lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
      set count [llength $group]
      insert_buffer -buffer_cell $cell -load_pins $pins \
        -buffer_name clkfan_$inserted -net_name clkfan_net_$inserted \
        -location [list [expr {double($sum_x) / $count / $dbu}] [expr {double($sum_y) / $count / $dbu}]]
      incr inserted
    }
    incr nets_split
  }
}
puts "clock fanout: $inserted buffers on $nets_split clock nets over $fanout_limit loads"
