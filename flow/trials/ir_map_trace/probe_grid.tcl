# Supply shapes and cells in one window of a database
# Env: PROBE_ODB, PROBE_BOX (x0 y0 x1 y1 in um)
read_db $::env(PROBE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [lmap value $::env(PROBE_BOX) {expr {round($value * $dbu)}}] x0 y0 x1 y1

# List the supply wires and vias
foreach name {VDD VSS} {
  foreach wire [[$block findNet $name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} {
        continue
      }
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set shape "via:[$via getName]"
      } else {
        set shape [[$box getTechLayer] getName]
      }
      puts [format "probe: %s %s %.3f %.3f %.3f %.3f" $name $shape [expr {[$box xMin] / double($dbu)}] \
        [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
}

# List the cells
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} {
    continue
  }
  puts [format "inst: %s %s %s %.3f %.3f %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [$inst getPlacementStatus] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
