# Release kept cells

# Lift the do-not-touch marks before the clock tree
# Buffer removal is over once placement is done, and the tree builder must
# be free to rewire the cells that sit on clock nets.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    incr released
  }
}
puts "release_cells: $released cells released"

# Free the root clock gates for the tree
# flow/root_gates.tcl holds them FIRM so that legalisation leaves them at the
# core centre; the tree builder moves each gate that is not firm to the
# middle of its sinks, and holding them through the tree cost 0.16 ns of
# setup (run cts_held_gates), so they are placed again here.
set freed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^u_core\.u_clk_rst\..*u_gate_[a-z_]+\.u_gate\.u_cell$} [$inst getName]]} {
    if {[$inst getPlacementStatus] ne "FIRM"} {
      error "release_cells: root gate [$inst getName] is [$inst getPlacementStatus], not FIRM"
    }
    $inst setPlacementStatus PLACED
    incr freed
  }
}
if {$freed != 15} {
  error "release_cells: found $freed root gates, expected 15"
}
puts "release_cells: $freed root gates freed for the tree"
