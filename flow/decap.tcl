# Decap cells

# Fill every gap with decaps before detailed routing, since decaps placed
# after it break the Metal1 spacing rule (M1.b). The placer must close every
# gap, so filler cells take the last one to three sites and are taken out
# again for the flow's own fill.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
filler_placement -prefix DECAP_ {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}

# Free a third of the sites again, in stripes 12 um wide every 36 um, so that
# every region keeps room for the repair rounds' buffers and resized cells
set period [expr {round(36.0 * $dbu)}]
set stripe [expr {round(12.0 * $dbu)}]
set origin [[$block getCoreArea] xMin]
set kept 0
set freed 0
set area 0
foreach inst [$block getInsts] {
  if {![string match DECAP_* [$inst getName]]} {
    continue
  }
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    continue
  }
  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2 - $origin}]
  if {$centre % $period >= $period - $stripe} {
    odb::dbInst_destroy $inst
    incr freed
    continue
  }

  # Lock the decaps, since the repair rounds' remove_fillers takes every
  # unlocked CORE SPACER cell and their refill puts back filler cells only
  $inst setPlacementStatus LOCKED
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr kept
}
global_connect
puts [format "decap: %d cells locked, %.0f um2, %d freed in the repair stripes" $kept $area $freed]
