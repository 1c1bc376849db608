# Placed design checks

# Supplies of cells that placement added
global_connect
source $::env(FLOW_DIR)/check_supplies.tcl
source $::env(FLOW_DIR)/check_macros.tcl

# Legal placement, which stops the flow with DPL-0033 otherwise
check_placement -verbose
puts "placement: legal"

# Timing setup
# Every finding fails but two kinds: rst_n has no input delay, since it is
# asynchronous and bounded by set_max_delay, and out_clk is a clock source.
# With two corners loaded, check_setup also counts a clock twice behind the
# test clock mux, so registers with more than one clock are counted here.
set report $::env(REPORTS_DIR)/3_check_setup.rpt
check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints -no_clock -loops -generated_clocks > $report
set stream [open $report]
set findings [split [read $stream] "\n"]
close $stream
set exempt {rst_n}
foreach clock [all_clocks] {
  lappend exempt {*}[get_full_name [get_property $clock sources]]
}
# Spare flip-flops have their clock and data pins tied low
set problems {}
set spares 0
foreach line $findings {
  if {[regexp {^Warning: (.*)$} $line -> kind]} {
    continue
  }
  set name [string trim $line]
  if {[string match spare_* $name]} {
    incr spares
  } elseif {$name ne "" && $name ni $exempt} {
    lappend problems "$kind: $name"
  }
}
foreach pin [all_registers -clock_pins] {
  if {[llength [get_property $pin clocks]] > 1} {
    lappend problems "more than one clock: [get_full_name $pin]"
  }
}
if {[llength $problems]} {
  error "timing setup: [llength $problems] findings, such as [lrange $problems 0 2], listed in $report"
}
puts "timing setup: every endpoint constrained, every register on one clock, inputs and outputs delayed but rst_n and the forwarded clock ($spares findings on spare cells left out)"
