# Placement estimates against routed parasitics, slow corner, functional mode
# Env: GAP_ODB (routed database), GAP_SPEF (its slow SPEF), GAP_OUT (report),
# PROJECT_ROOT, GAP_N (endpoints listed, 150). Reports setup, hold, slew and
# capacitance on the routed parasitics, then the worst routed setup endpoints
# with their slack under placement estimates on the same database.
source [file dirname [info script]]/session.tcl
set out [open $::env(GAP_OUT) w]
set n [expr {[info exists ::env(GAP_N)] ? $::env(GAP_N) : 150}]

# Routed first: the endpoints to follow
read_spef $::env(GAP_SPEF)
puts $out [format "routed: setup worst %.3f ns, tns %.2f ns, failing setup endpoints %d" [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::total_negative_slack_cmd max] * 1e9}] [sta::endpoint_violation_count max]]
puts $out [format "routed: hold worst %.3f ns, failing hold endpoints %d" [expr {[sta::worst_slack_cmd min] * 1e9}] [sta::endpoint_violation_count min]]
sta::redirect_file_begin $::env(GAP_OUT).checks
report_check_types -max_slew -max_capacitance -violators
sta::redirect_file_end
set nslew 0; set ncap 0; set sec ""
set f [open $::env(GAP_OUT).checks]
while {[gets $f line] >= 0} {
  if {[string match "max slew*" $line]} { set sec slew }
  if {[string match "max capacitance*" $line]} { set sec cap }
  if {[string match "*VIOLATED*" $line] && ![string match "u_pad_*" $line]} {
    if {$sec eq "slew"} { incr nslew } elseif {$sec eq "cap"} { incr ncap }
  }
}
close $f
puts $out "routed: pins over their slew limit $nslew, over their capacitance limit $ncap (pads' own pins not counted)"
set routed [find_timing_paths -path_delay max -group_path_count $n -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
set ends {}
foreach p $routed {
  set e [get_full_name [get_property $p endpoint]]
  lappend ends $e
  dict set rslack $e [get_property $p slack]
  dict set rstart $e [get_full_name [get_property $p startpoint]]
}
estimate_parasitics -placement
puts $out [format "placement estimate: setup worst %.3f ns, failing setup endpoints %d" [expr {[sta::worst_slack_cmd max] * 1e9}] [sta::endpoint_violation_count max]]
puts $out ""
puts $out [format "%8s %8s %8s  %s" routed estim gap "endpoint <- startpoint"]
foreach e $ends {
  set pin [get_pins -quiet $e]
  if {$pin eq ""} { set pin [get_ports $e] }
  set ep [lindex [find_timing_paths -path_delay max -to $pin -group_path_count 1] 0]
  set es [get_property $ep slack]
  set rs [dict get $rslack $e]
  puts $out [format "%8.3f %8.3f %8.3f  %s <- %s" $rs $es [expr {$es - $rs}] $e [dict get $rstart $e]]
}
close $out
puts "gap: wrote $::env(GAP_OUT)"
