# Hand-off views of one corner

# Each corner is written in a session of its own, so that its timing model
# carries that corner's delays alone.
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)
source $::env(PROJECT_ROOT)/flow/corner_libs.tcl
read_db $::env(HANDOFF_ODB)

# Read the corner's parasitics
read_spef $out/ofdr_chip_$corner.spef

# Drop the board drivers and the out_clk clock from the functional constraints
# write_timing_model counts an input's driving cell into every arc from that
# input, so the model is written with the 10 pF loads but without the drivers.
# With out_clk defined as a clock on its own port, the model times out_clk
# against itself, which Liberty readers discard, so the port is left a plain
# output and its arcs come from adc_clk.
set stream [open $::env(PROJECT_ROOT)/constraints/func.sdc]
set lines [split [read $stream] \n]
close $stream
set dropped {^\s*(set_driving_cell\s|create_generated_clock -name out_clk\s|set_clock_uncertainty .*out_clk|set_output_delay -clock out_clk\s)}
set kept [lsearch -all -inline -not -regexp $lines $dropped]
if {[llength $lines] - [llength $kept] != 6} {
  error "handoff: expected 6 driver and out_clk lines in func.sdc, found [expr {[llength $lines] - [llength $kept]}]"
}
set stream [file tempfile sdc_path]
puts $stream [join $kept \n]
close $stream
read_sdc $sdc_path
file delete $sdc_path
set_propagated_clock [all_clocks]

# Write the timing model
write_timing_model -library_name ofdr_chip_$corner $out/ofdr_chip_$corner.lib

# The sense of the forwarded clock
# write_timing_model gives out_clk a rising_edge and a falling_edge arc from
# adc_clk, each with tables for both output edges, although only one edge of
# out_clk follows each edge of adc_clk (0.147 ns rise after the rising edge
# and -0.868 ns fall after the falling edge at typical, run make_converge).
# The netlist path from the adc_clk pad to the out_clk pad is walked cell by
# cell: each must be a buffer, an inverter or a delay cell with one input, so
# that the path's sense is the parity of its inverters. The tables of the
# other edge are then taken out of each arc. Any other cell on the path stops
# the hand-off.
set block [ord::get_db_block]
set pad [$block findInst u_pad_out_clk]
if {$pad eq "NULL"} { error "handoff: no instance u_pad_out_clk" }
set net [[$pad findITerm c2p] getNet]
set inversions 0
set cells 0
while 1 {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { error "handoff: net [$net getName] on the out_clk path has no driver" }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[$inst getName] eq "u_pad_adc_clk"} { break }
  if {![regexp {^sg13g2_(buf|inv|dlygate4sd[123])_[0-9]+$} $master]} {
    error "handoff: [$inst getName] ($master) on the out_clk path is not a buffer, an inverter or a delay cell"
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs $iterm }
  }
  if {[llength $inputs] != 1} { error "handoff: [$inst getName] ($master) has [llength $inputs] signal inputs" }
  if {[string match sg13g2_inv_* $master]} { incr inversions }
  incr cells
  set net [[lindex $inputs 0] getNet]
  if {$cells > 200} { error "handoff: the out_clk path runs over 200 cells without reaching u_pad_adc_clk" }
}
if {$inversions % 2 == 1} {
  set drop [dict create rising_edge {cell_rise rise_transition} falling_edge {cell_fall fall_transition}]
} else {
  set drop [dict create rising_edge {cell_fall fall_transition} falling_edge {cell_rise rise_transition}]
}
puts "handoff: out_clk follows adc_clk through $cells cells with $inversions inverters"

# Take the other edge's tables out of the out_clk arcs
set path $out/ofdr_chip_$corner.lib
set stream [open $path]
set lines [split [read $stream] \n]
close $stream
set kept {}
set depth 0
set pin_depth -1
set timing_lines {}
set removed 0
foreach line $lines {
  set opens [regexp -all {\{} $line]
  set closes [regexp -all {\}} $line]
  if {$pin_depth < 0 && [regexp {^\s*pin\("?out_clk"?\)\s*\{} $line]} {
    set pin_depth $depth
  }
  if {$pin_depth >= 0 && $depth == $pin_depth + 1 && [regexp {^\s*timing\(\)\s*\{} $line]} {
    set timing_lines [list $line]
  } elseif {[llength $timing_lines]} {
    lappend timing_lines $line
  } else {
    lappend kept $line
  }
  incr depth [expr {$opens - $closes}]
  if {[llength $timing_lines] && $depth == $pin_depth + 1} {
    # One whole timing group of out_clk: find its type and drop the other edge
    set type ""
    foreach t $timing_lines {
      regexp {timing_type\s*:\s*(\w+)} $t -> type
    }
    if {![dict exists $drop $type]} { error "handoff: out_clk arc of timing_type '$type'" }
    set groups [dict get $drop $type]
    set skip 0
    set inner 0
    foreach t $timing_lines {
      if {!$skip && [regexp {^\s*(\w+)\(\w*\)\s*\{} $t -> group] && $group in $groups} {
        set skip 1
        set inner 0
        incr removed
      }
      if {$skip} {
        incr inner [expr {[regexp -all {\{} $t] - [regexp -all {\}} $t]}]
        if {$inner == 0} { set skip 0 }
        continue
      }
      lappend kept $t
    }
    set timing_lines {}
  }
  if {$pin_depth >= 0 && $depth <= $pin_depth} { set pin_depth -2 }
}
if {$removed != 4} { error "handoff: took $removed tables out of the out_clk arcs, expected 4" }
set stream [open $path w]
puts -nonewline $stream [join $kept \n]
close $stream
puts "handoff: $corner timing model in $out, out_clk arcs cut to the edges that follow the inversion"
