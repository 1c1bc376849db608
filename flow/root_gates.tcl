# Root clock gates at the core centre

# The trunk ends at the core centre, so the root gates and their enable
# registers are moved there in pairs after global placement, ahead of scan
# stitching. Each gate is snapped to the site and row grid and held FIRM,
# so that legalisation cannot move it: with the channel east of the banks,
# legalisation moved the framer's gate 65.5 um from the centre, over the
# floorplan check's 60 um (run make_chan); held FIRM, every gate stays
# (run chf). Detailed placement legalizes the enable registers, and
# flow/release_cells.tcl frees the gates again for the clock tree.
set block [ord::get_db_block]
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set dbu [$block getDbUnitsPerMicron]

# Find each gate and the register of its enable
set pairs {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^(u_core\.u_clk_rst\..*u_gate_[a-z_]+)\.u_gate\.u_cell$} $name -> prefix]} {
    set register NULL
    foreach candidate [$block getInsts] {
      set candidate_name [$candidate getName]
      if {[string first "$prefix.enable" $candidate_name] == 0 && [[$candidate getMaster] isSequential]} {
        set register $candidate
      }
    }
    if {$register eq "NULL"} {
      error "root gates: no enable register for $name"
    }
    lappend pairs [list $name $inst $register]
  }
}
if {[llength $pairs] != 15} {
  error "root gates: found [llength $pairs] root gates, expected 15"
}

# Keep the centre clear of macros
foreach macro [$block getInsts] {
  if {[[$macro getMaster] isBlock]} {
    set box [$macro getBBox]
    if {$centre_x > [$box xMin] - 50 * $dbu && $centre_x < [$box xMax] + 50 * $dbu &&
        $centre_y > [$box yMin] - 50 * $dbu && $centre_y < [$box yMax] + 50 * $dbu} {
      error "root gates: the core centre lies within 50 um of [$macro getName]"
    }
  }
}

# Three columns of five pairs, each register west of its gate
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set index 0
foreach pair [lsort -index 0 $pairs] {
  lassign $pair name gate register
  set column [expr {$index % 3 - 1}]
  set row [expr {$index / 3 - 2}]
  set x [expr {$centre_x + $column * 40 * $dbu}]
  set y [expr {$centre_y + $row * 2 * $row_height}]
  set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
  set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
  $gate setLocation $x $y
  $gate setPlacementStatus FIRM
  $register setLocation [expr {$x - 16 * $dbu}] $y
  $register setPlacementStatus PLACED
  incr index
}
puts "root gates: [llength $pairs] gates and their enable registers moved to ([expr {double($centre_x) / $dbu}], [expr {double($centre_y) / $dbu}])"
