# Read of one corner and mode after the repair rounds

# The rounds judge the nets that they change on global-route estimates, which
# read up to 1.26 times low on slew and 1.48 times low on load
# (runs/eco_margins.rst), so their own last figures cannot decide. This
# session reads the database on a fresh extraction with the mode's own SDC,
# as sign-off does, and lists every miss of a class that the rounds repair.
set corner $::env(READ_CORNER)
set mode $::env(READ_MODE)
source $::env(PROJECT_ROOT)/flow/corner_libs.tcl
read_db $::env(READ_ODB)
source $::env(PROJECT_ROOT)/flow/strict_sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/$mode.sdc
set_propagated_clock [all_clocks]
read_spef $::env(READ_SPEF)
set block [ord::get_db_block]

set misses {}

# Setup and hold by endpoint
foreach {class delay} {setup max hold min} {
  foreach path [find_timing_paths -path_delay $delay -slack_max -0.0 -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set slack [get_property $path slack]
    if {$slack < 0} {
      lappend misses [format "%s %s %s %s %.4f 0" $class $corner $mode [get_full_name [get_property $path endpoint]] $slack]
    }
  }
}

# Pulse width
sta::redirect_string_begin
report_check_types -min_pulse_width -violators -no_line_splits -digits 6
set text [sta::redirect_string_end]
foreach line [split $text \n] {
  if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> pin required actual slack]} {
    lappend misses [format "pulse_width %s %s %s %.4f %.4f" $corner $mode $pin $actual $required]
  }
}

# Slew, capacitance and fanout against Liberty's and the SDC's limits
# The output pads' board-side pins drive the board's 10 pF beyond their
# Liberty limits and sign-off lists them, and antenna diodes do not count
# towards a net's fanout.
foreach {class check} {slew max_slew capacitance max_capacitance fanout max_fanout} {
  sta::redirect_string_begin
  report_check_types -$check -violators -max_count 10000000 -no_line_splits -digits 6
  set text [sta::redirect_string_end]
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+(?:-[0-9.]+\s+)?\(VIOLATED\)} $line -> pin_name limit actual]} {
      if {[string match *VIOLATED* $line]} {
        error "final read: cannot read the $check line: $line"
      }
      continue
    }
    set pin [get_pins -quiet $pin_name]
    if {$pin ne ""} {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm ne "NULL" && [[[$iterm getInst] getMaster] getType] in {PAD PAD_INPUT PAD_OUTPUT PAD_INOUT PAD_POWER PAD_SPACER PAD_AREAIO} && [[$iterm getMTerm] getName] eq "pad"} {
        continue
      }
      if {$class eq "fanout" && $iterm ne "NULL"} {
        set loads 0
        foreach load [[$iterm getNet] getITerms] {
          if {[$load isInputSignal] && ![string match *antenna* [[[$load getInst] getMaster] getName]]} {
            incr loads
          }
        }
        if {$loads <= $limit} {
          continue
        }
        set actual $loads
      }
    }
    lappend misses [format "%s %s %s %s %.6f %.6f" $class $corner $mode $pin_name $actual $limit]
  }
}

# Write the misses
set stream [open $::env(READ_MISSES) w]
foreach miss $misses {
  puts $stream $miss
}
close $stream
puts "final read: $corner $mode, [llength $misses] misses, written to $::env(READ_MISSES)"
report_worst_slack -max
report_worst_slack -min
