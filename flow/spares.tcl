# Spare cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set pitch [expr {round(150.0 * $dbu)}]
set reach [expr {round(75.0 * $dbu)}]
set step [expr {round(7.56 * $dbu)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Cluster kit, two rows from the south-west corner
# The flip-flop is left free of dont_touch, which would stop the tree builder.
set kit {
  {0 tielo sg13g2_tielo}
  {0 tiehi sg13g2_tiehi}
  {0 dff sg13g2_sdfrbp_1}
  {1 inv0 sg13g2_inv_1}
  {1 inv1 sg13g2_inv_4}
  {1 buf0 sg13g2_buf_1}
  {1 buf1 sg13g2_buf_4}
  {1 nand2 sg13g2_nand2_1}
  {1 nor2 sg13g2_nor2_1}
  {1 and2 sg13g2_and2_1}
  {1 or2 sg13g2_or2_1}
  {1 xor2 sg13g2_xor2_1}
  {1 mux2 sg13g2_mux2_1}
}
set row_widths {0 0}
foreach cell $kit {
  lassign $cell row kind master_name
  set width [[[ord::get_db] findMaster $master_name] getWidth]
  lset row_widths $row [expr {[lindex $row_widths $row] + $width}]
}
set cluster_width [tcl::mathfunc::max {*}$row_widths]
set cluster_height [expr {2 * $row_height}]

# Keep-outs: macros, their halos and the soft-blocked channels, plus a row
set keepouts {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [expr {[$box xMin] - $row_height}] [expr {[$box yMin] - $row_height}] \
    [expr {[$box xMax] + $row_height}] [expr {[$box yMax] + $row_height}]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc spare_fits {x y} {
  upvar 1 keepouts keepouts core core cluster_width width cluster_height height
  if {$x < [$core xMin] || $y < [$core yMin] || $x + $width > [$core xMax] || $y + $height > [$core yMax]} {
    return 0
  }
  foreach box $keepouts {
    lassign $box x0 y0 x1 y1
    if {$x < $x1 && $x + $width > $x0 && $y < $y1 && $y + $height > $y0} {
      return 0
    }
  }
  return 1
}

# Find each cluster's place: the grid point, or the nearest free spot within
# half a pitch of it, on the row and site grid
set places {}
set skipped 0
# Centre the grid on the core, so that the corners are as far from it as the
# middle of the edges
set columns [expr {[$core dx] / $pitch}]
set rows [expr {[$core dy] / $pitch}]
set origin_x [expr {[$core xMin] + ([$core dx] - ($columns - 1) * $pitch) / 2}]
set origin_y [expr {[$core yMin] + ([$core dy] - ($rows - 1) * $pitch) / 2}]
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set grid_x [expr {$origin_x + $column * $pitch - $cluster_width / 2}]
    set grid_y [expr {$origin_y + $row * $pitch - $cluster_height / 2}]
    set best {}
    for {set dy -$reach} {$dy <= $reach} {incr dy $step} {
      for {set dx -$reach} {$dx <= $reach} {incr dx $step} {
        set distance [expr {hypot($dx, $dy)}]
        if {$distance > $reach || ($best ne {} && $distance >= [lindex $best 0])} {
          continue
        }
        set x [expr {[$core xMin] + (($grid_x + $dx - [$core xMin]) / $site_width) * $site_width}]
        set y [expr {[$core yMin] + (($grid_y + $dy - [$core yMin]) / $row_height) * $row_height}]
        if {[spare_fits $x $y]} {
          set best [list $distance $x $y]
        }
      }
    }
    if {$best eq {}} {
      incr skipped
      continue
    }
    lappend places [list $column $row [lindex $best 1] [lindex $best 2]]
  }
}

# Add a cluster beside each part of the cell area that the grid leaves over
# 108 um from a cluster, which happens beside the macros
proc spare_centre {place} {
  upvar 1 cluster_width width cluster_height height
  return [list [expr {[lindex $place 2] + $width / 2}] [expr {[lindex $place 3] + $height / 2}]]
}
set sample [expr {round(10.0 * $dbu)}]
set limit [expr {108.0 * $dbu}]
set added 0
for {set x [expr {[$core xMin] + $sample / 2}]} {$x < [$core xMax]} {incr x $sample} {
  for {set y [expr {[$core yMin] + $sample / 2}]} {$y < [$core yMax]} {incr y $sample} {
    set blocked 0
    foreach box $keepouts {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set blocked 1
        break
      }
    }
    if {$blocked} {
      continue
    }
    set near 0
    foreach place $places {
      lassign [spare_centre $place] cx cy
      if {hypot($x - $cx, $y - $cy) <= $limit} {
        set near 1
        break
      }
    }
    if {$near} {
      continue
    }
    set best {}
    for {set dy -$reach} {$dy <= $reach} {incr dy $step} {
      for {set dx -$reach} {$dx <= $reach} {incr dx $step} {
        set distance [expr {hypot($dx, $dy)}]
        if {$distance > $reach || ($best ne {} && $distance >= [lindex $best 0])} {
          continue
        }
        set px [expr {[$core xMin] + (($x - $cluster_width / 2 + $dx - [$core xMin]) / $site_width) * $site_width}]
        set py [expr {[$core yMin] + (($y - $cluster_height / 2 + $dy - [$core yMin]) / $row_height) * $row_height}]
        if {[spare_fits $px $py]} {
          set best [list $distance $px $py]
        }
      }
    }
    if {$best ne {}} {
      lappend places [list g $added [lindex $best 1] [lindex $best 2]]
      incr added
    }
  }
}

# Row orientation at a given height
proc row_orient {y} {
  foreach row [[ord::get_db_block] getRows] {
    if {[lindex [$row getOrigin] 1] == $y} {
      return [$row getOrient]
    }
  }
  error "spares: no row at y $y"
}

# Place each cluster and tie its inputs low
# The cells are held FIRM on the site grid, since legalization otherwise
# moves clusters by a few microns and opens the spread past 110 um (run
# make_r13b's floorplan check read 110.0 um at (1413, 1262)).
set count 0
foreach place $places {
  lassign $place column row x y
  set prefix [expr {$column eq "g" ? "spare_g$row" : "spare_c${column}_r${row}"}]
  set low [odb::dbNet_create $block ${prefix}_low]
  set offsets {0 0}
  foreach cell $kit {
    lassign $cell cell_row kind master_name
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $block $master ${prefix}_$kind]
    set cell_y [expr {$y + $cell_row * $row_height}]
    $inst setOrient [row_orient $cell_y]
    $inst setLocation [expr {$x + [lindex $offsets $cell_row]}] $cell_y
    $inst setPlacementStatus FIRM
    lset offsets $cell_row [expr {[lindex $offsets $cell_row] + [$master getWidth]}]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $low
      }
    }
    if {$kind eq "tielo"} {
      [$inst findITerm L_LO] connect $low
    }
    incr count
  }
}

# Join the supplies, then mark the gates and tie nets dont_touch
# global_connect skips do-not-touch cells, so the mark comes after it.
global_connect
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match *_dff [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_*_low [$net getName]]} {
    $net setDoNotTouch 1
  }
}
puts "spares: [llength $places] clusters of [llength $kit] cells, $count cells, $skipped grid points without room, $added clusters added beside macros"
