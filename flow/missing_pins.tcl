# Repair of the final read's misses

# The final read lists each miss by class, corner, mode and pin. Slew and
# load misses on SRAM pins get an sg13g2_buf_4 at the pin, and other slew,
# load and fanout misses a buffer on their net. Setup is repaired by sizing
# only, as in the last slow round, and hold at the fast corner is left to
# the fast rounds after this one.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stream [open $::env(ECO_MISSES)]
set lines [split [string trim [read $stream]] \n]
close $stream

# Sort the misses
set setup 0
set hold 0
set pins [dict create]
foreach line $lines {
  lassign $line class corner mode object value limit
  switch $class {
    setup {
      incr setup
    }
    hold {
      if {$corner ne "fast"} {
        incr hold
      }
    }
    slew - capacitance - fanout {
      dict set pins $object $class
    }
    pulse_width {
      puts "missing pins: $object misses pulse width at $corner in $mode, which this round does not repair"
    }
    default {
      error "missing pins: cannot read the miss '$line'"
    }
  }
}
puts "missing pins: [dict size $pins] pins over a limit, $setup setup and $hold slow or typical hold misses"

# Buffer the pins and nets over their limits
set tag_map {. _ [ _ ] _ $ _ / _ \\ {}}
set buffered [dict create]
foreach pin_name [dict keys $pins] {
  set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
  set inst [$iterm getInst]
  set net [$iterm getNet]
  if {$net eq "NULL" || [dict exists $buffered [$net getName]]} {
    continue
  }
  set tag $::env(ECO_ROUND)_[string map $tag_map $pin_name]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [$inst getLocation] x y
  }
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  if {[[$inst getMaster] isBlock] && [$iterm isInputSignal]} {
    insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -load_pins [list $pin_name] \
      -location $location -buffer_name fix_$tag -net_name fix_$tag
  } elseif {[[$inst getMaster] isBlock]} {
    insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -location $location \
      -buffer_name fix_$tag -net_name fix_$tag
  } else {
    set driver [$net getFirstOutput]
    lassign [$driver getAvgXY] found x y
    if {!$found} {
      lassign [[$driver getInst] getLocation] x y
    }
    insert_buffer -buffer_cell sg13g2_buf_8 -net [$net getName] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name fix_$tag -net_name fix_$tag
  }
  dict set buffered [$net getName] 1
  puts "missing pins: [dict get $pins $pin_name] miss at $pin_name buffered on net [$net getName]"
}

# Size for setup, and mend slow-corner hold
if {$setup > 0} {
  repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_buffering -skip_buffer_removal -skip_gate_cloning -verbose
}
if {$hold > 0} {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 -verbose
}
