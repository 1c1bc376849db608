# Placed timing at the slow corner

set results $::env(FLOW_RESULTS)
set mode [expr {[info exists ::env(TIMING_MODE)] ? $::env(TIMING_MODE) : "func"}]
set report $::env(FLOW_REPORTS)/placed_timing_$mode.rpt
set sram_libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set platform_libs $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib

# Slow views only
read_liberty $platform_libs/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform_libs/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_liberty $sram_libs/${macro}_slow_1p08V_125C.lib
}
read_db $results/3_place.odb
source $::env(PROJECT_ROOT)/flow/strict_sdc.tcl
read_sdc $::env(PROJECT_ROOT)/constraints/$mode.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

# Separate register paths from port paths, which need the clock tree
group_path -name inputs -from [all_inputs]
group_path -name outputs -to [all_outputs]

# Unit of a pin, from its instance name
proc unit_of {pin} {
  if {[regexp {^u_core\.(u_[a-z_0-9]+)} [get_full_name $pin] -> unit]} {
    return $unit
  }
  if {[regexp {^u_pad_} [get_full_name $pin]]} {
    return pads
  }
  if {[get_property $pin is_port]} {
    return port
  }
  return "-"
}

# Worst endpoints with their stages and units
set stream [open $report w]
set groups {inputs outputs}
foreach clock [all_clocks] {
  lappend groups [get_name $clock]
}
foreach group $groups {
  set ends [find_timing_paths -path_delay max -path_group $group -group_path_count 1]
  if {[llength $ends]} {
    puts $stream [format "%-8s worst slack %8.3f ns" $group [get_property [lindex $ends 0] slack]]
  }
}
puts $stream [format "tns %.2f ns, failing setup endpoints %d" [sta::total_negative_slack_cmd max] [sta::endpoint_violation_count max]]
puts $stream ""
puts $stream [format "%8s  %6s  %-18s  %-18s  %s" slack stages from_unit to_unit "startpoint -> endpoint"]
foreach path [find_timing_paths -path_delay max -group_path_count 60 -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack] {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set stages 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {$pin ne $start && ![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
      incr stages
    }
  }
  puts $stream [format "%8.3f  %6d  %-18s  %-18s  %s -> %s" [get_property $path slack] $stages \
    [unit_of $start] [unit_of $end] [get_full_name $start] [get_full_name $end]]
}
close $stream

# Full reports of the worst register paths
report_checks -path_delay max -path_group adc_clk -group_path_count 5 -fields {fanout cap slew} -digits 3 >> $report

# Unconstrained endpoints and unclocked registers in this mode
# Spare cells' tied pins are counted, not listed.
set setup_report $report.setup
check_setup -verbose -unconstrained_endpoints -no_clock -loops > $setup_report
set stream [open $setup_report]
set lines [split [read $stream] "\n"]
close $stream
set stream [open $report a]
set spares 0
foreach line $lines {
  if {[string match spare_* [string trim $line]]} {
    incr spares
  } else {
    puts $stream $line
  }
}
puts $stream "check_setup: $spares findings on spare cells left out"
close $stream
file delete $setup_report
puts "placed timing: $report"
