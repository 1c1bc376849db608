# Routed-database repair, one corner a session

# The flow's sessions hold two corners, which mixes the port clocks' latency
# between them, so the port paths are repaired here with one corner loaded.
# Each round repairs hold (and resizes cells named in ECO_SWAP), legalizes,
# reroutes the touched nets and puts the fill back.
set corner $::env(ECO_CORNER)
source $::env(PROJECT_ROOT)/flow/corner_libs.tcl
read_db $::env(ECO_IN)
source $::env(PROJECT_ROOT)/flow/strict_sdc.tcl
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set block [ord::get_db_block]

# Record each net's pins and each cell's place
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
set before_places [dict create]
foreach inst [$block getInsts] {
  dict set before_places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Thin the repair buffer chains before the incremental route starts
if {$::env(ECO_DESIGN) == 3} {
  source $::env(PROJECT_ROOT)/flow/rebuffer_chains.tcl
}

# Take out the fill and start the incremental route
remove_fillers
source $::env(PROJECT_ROOT)/flow/layers.tcl
global_route -start_incremental
if {$::env(ECO_DESIGN) == 3} {
  chain_finish
}

# Set up the detailed placer's grid
# A buffer inserted under global-route parasitics is legalized at once,
# which crashes (SIGFPE in Opendp::pointOffMacro) until the placer has run.
# The placement is legal, so this run moves nothing.
detailed_placement
set shifted 0
foreach inst [$block getInsts] {
  if {[dict exists $before_places [$inst getName]] && [lindex [dict get $before_places [$inst getName]] 0] ne [$inst getLocation]} {
    incr shifted
  }
}
puts "eco: $shifted cells moved by the first legalization"

# Read the routed parasitics over global-route estimates
# Nets that the repair changes are estimated from their incremental global
# routes. Placement estimates read up to 2 ns optimistic on the long nets
# between units, so repairs made on them came undone once routed.
estimate_parasitics -global_routing
read_spef $::env(ECO_SPEF)
report_worst_slack -min
report_worst_slack -max

# Resize the cells named in ECO_SWAP, as instance=master pairs
if {[info exists ::env(ECO_SWAP)]} {
  foreach pair $::env(ECO_SWAP) {
    lassign [split $pair =] name master_name
    set inst [$block findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
      error "eco: cannot swap $pair"
    }
    $inst swapMaster $master
    puts "eco: $name is now $master_name"
  }
}

# Repair slew, capacitance and setup in the first round, then hold
# The SPEF carries the corner's capacitance as sign-off extracts it, and
# setup is repaired with a small margin for the reroute.
set_dont_use $::env(DONT_USE_CELLS)
if {$::env(ECO_DESIGN) == 1} {
  source $::env(PROJECT_ROOT)/flow/port_clocks.tcl
  repair_design -verbose
}
if {$::env(ECO_DESIGN) == 2} {
  source $::env(PROJECT_ROOT)/flow/long_nets.tcl
  source $::env(PROJECT_ROOT)/flow/port_clocks.tcl

  # Time the rest of the round on placement estimates
  # After the buffers and the clock step's reconnections, repairs on global-
  # route parasitics stopped with EST-0104 (run f2b) and RSZ-0074 (runs f2d,
  # f2e), so this round's setup and slow-corner hold repair use placement
  # estimates, and the fast round after it repairs hold on a fresh SPEF.
  estimate_parasitics -placement
}
if {$::env(ECO_DESIGN) == 1 || $::env(ECO_DESIGN) == 2} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -verbose
}
if {$::env(ECO_DESIGN) == 3} {
  # Sizing only: buffering is what built the chains, and repairs that
  # buffer or unbuffer stopped with RSZ-0074 on nets split in the same
  # session (run make_release). The nets that the chain thinning merged
  # carry the SPEF of their first part only, so the thinned paths read
  # fast here; the fast round after this one extracts them afresh.
  report_checks -path_delay max -group_path_count 10 -format end
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_buffering \
    -skip_buffer_removal -skip_gate_cloning -verbose
  report_checks -path_delay max -group_path_count 10 -format end
  source $::env(PROJECT_ROOT)/flow/setup_nets.tcl
  # The round's own reroutes move a net's load by a few percent:
  # u_core.u_sweep_corrector.accumulator[11] drove 304.8 fF against 300 at
  # sign-off of run t5, under the limit in the session. Nets over 270 fF
  # count as over it here, so long_nets buffers them.
  set_max_capacitance 0.27 [current_design]
  # Slew reads low here in the same way: u_core.u_sweep_corrector.rate_1[11]
  # had 2.569 ns against 2.507 at sign-off of run c7d, below the limit in
  # this round. Pins over 2.25 ns, 90% of the cells' limit as for
  # capacitance, count as over it here.
  set_max_transition 2.25 [current_design]
  source $::env(PROJECT_ROOT)/flow/long_nets.tcl
  source $::env(PROJECT_ROOT)/flow/macro_outputs.tcl
  report_checks -path_delay max -group_path_count 10 -format end
}
# Repair what the final read listed
if {$::env(ECO_DESIGN) == 4} {
  source $::env(PROJECT_ROOT)/flow/missing_pins.tcl
}

# The last slow round leaves hold to the fast round after it
if {$::env(ECO_DESIGN) ni {3 4}} {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 -verbose
}

# Delay the bus bits that still miss hold
# Hold repair leaves paths that end on output ports alone (RSZ-0064), so a
# delay cell goes in front of the pad, beside the cell that drives it, until
# the bit meets hold or its setup slack at this corner would be spent.
set margin $::env(ECO_HOLD_MARGIN)
foreach port [get_ports {out_data[*] out_valid out_frame}] {
  set name [get_full_name $port]
  set tag [string map {[ _ ] {}} $name]
  for {set count 0} {$count < 4} {incr count} {
    set hold [get_property [lindex [find_timing_paths -path_delay min -to $port] 0] slack]
    set setup [get_property [lindex [find_timing_paths -path_delay max -to $port] 0] slack]
    if {$hold >= $margin || $setup < 0.6} {
      break
    }
    set pad [$block findInst u_pad_$tag]
    set pad_input [$pad findITerm c2p]
    set net [$pad_input getNet]
    set driver [[$net getFirstOutput] getInst]
    lassign [$driver getLocation] x y
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -net [$net getName] \
      -load_pins [list u_pad_$tag/c2p] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_hold_${tag}_$count -net_name eco_hold_${tag}_$count
    puts [format "eco: %s hold %.3f setup %.3f, delay cell %d added" $name $hold $setup [expr {$count + 1}]]
  }
}
if {$::env(ECO_DESIGN) == 3} {
  source $::env(PROJECT_ROOT)/flow/port_ends.tcl
}
if {[info exists ::env(ECO_MACRO_LIMITS)] && $::env(ECO_MACRO_LIMITS)} {
  source $::env(PROJECT_ROOT)/flow/macro_limits.tcl
}
detailed_placement
check_placement -verbose

# Unroute every net whose pins changed or whose cells moved
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_places $name] || [dict get $before_places $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
    lappend moved $inst
  }
}
set touched [dict create]
foreach inst $moved {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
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
puts "eco: [llength $moved] cells new, moved or resized, [dict size $touched] nets rerouted"
# The incremental route can end with a little overflow where the first
# route had none, so it is allowed here and left to the detailed router.
global_route -end_incremental -allow_congestion -congestion_report_file $::env(ECO_REPORTS)/eco_$::env(ECO_ROUND)_congestion.rpt

# Route the touched nets and repair antennas
set route_args [list -verbose 1 -output_drc $::env(ECO_REPORTS)/eco_$::env(ECO_ROUND)_drc.rpt]
detailed_route {*}$route_args
set round 0
while {[check_antennas] && $round < 5} {
  # Let the diodes' incremental route end congested, as the main one may,
  # because the router refuses guides marked congested (DRT-0352)
  repair_antennas -allow_congestion
  detailed_route {*}$route_args
  incr round
}

# Port pins on Metal5
source $::env(PROJECT_ROOT)/flow/port_pins.tcl

# Fill, supplies and the result
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
source $::env(PROJECT_ROOT)/flow/check_supplies.tcl
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
if {$unrouted > 0} {
  error "eco: $unrouted nets are unrouted"
}
write_db $::env(ECO_OUT)
puts "eco: wrote $::env(ECO_OUT)"
