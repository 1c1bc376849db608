# Timing of the paths through the cells of revision 2, one corner and mode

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

# Collect the pins of the used spares
set pins {}
set stream [open $::env(REV2_SPARES)]
gets $stream
while {[gets $stream line] >= 0} {
  set instance [lindex [split $line ,] 0]
  foreach pin [get_pins -of_objects [get_cells $instance]] {
    if {[get_property $pin direction] eq "output"} {
      lappend pins $pin
    }
  }
}
close $stream

# Report the worst setup and hold path through each output
puts "rev2 paths: $corner $mode, [llength $pins] spare outputs"
foreach {label delay} {setup max hold min} {
  set worst {}
  foreach pin $pins {
    set path [lindex [find_timing_paths -through $pin -path_delay $delay] 0]
    if {$path eq ""} {
      continue
    }
    set slack [get_property $path slack]
    lappend worst [list $slack [get_full_name $pin] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  foreach entry [lsort -real -index 0 $worst] {
    lassign $entry slack pin start end
    puts [format "rev2 paths: %s %s %s %.3f ns through %s from %s to %s" $corner $mode $label $slack $pin $start $end]
  }
}

# Worst path of the whole design, for comparison
foreach delay {max min} {
  report_checks -path_delay $delay -format end -group_path_count 3
}
