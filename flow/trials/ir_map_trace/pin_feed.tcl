# Feed the net at its top-level pin shapes on TopMetal2, over the bond pads
# Sourced by the grid session that script_copies.sh patches, inside its loop
# over the supplies, in place of the feed at the pads' core edge.
set feeds {}
foreach bterm [[$block findNet $net] getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set center_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set center_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set width [expr {min([$box getDX], [$box getDY]) / double($dbu)}]
      lappend feeds [format "%.3f, %.3f, %.3f, %.3f" $center_x $center_y $width $voltage]
      puts [format "pin_feed: %s %s %.3f %.3f %.3f" $net [[$box getTechLayer] getName] $center_x $center_y $width]
    }
  }
}
