# Final decaps

read_db $::env(DECAP_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set metal1 [[$block getTech] findLayer Metal1]
set step_start [clock milliseconds]

proc step_done {name} {
  set now [clock milliseconds]
  puts [format "final_decaps: %s took %.1f s" $name [expr {($now - $::step_start) / 1000.0}]]
  set ::step_start $now
}

# Take out the filler cells
set fillers 0
foreach inst [$block getInsts] {
  if {[string match DECAP_* [$inst getName]]} {
    error "final_decaps: $::env(DECAP_IN) already holds decaps ([$inst getName])"
  }
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr fillers
  }
}
puts "final_decaps: $fillers filler cells removed"
step_done "filler removal"

# Place decaps in the gaps
filler_placement -prefix DECAP_ {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
set decaps {}
foreach inst [$block getInsts] {
  if {![string match DECAP_* [$inst getName]]} {
    continue
  }
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  } else {
    lappend decaps $inst
  }
}
puts "final_decaps: [llength $decaps] decaps placed"
step_done "decap placement"

# Sort Metal1 shapes into bins
set bin [expr {2 * $dbu}]
set space [expr {round(0.18 * $dbu)}]
set wide_space [expr {round(0.22 * $dbu)}]
set wide_width [expr {round(0.30 * $dbu)}]
array set grid {}

proc add_shape {xl yl xh yh tag} {
  global grid bin
  for {set ix [expr {$xl / $bin}]} {$ix <= $xh / $bin} {incr ix} {
    for {set iy [expr {$yl / $bin}]} {$iy <= $yh / $bin} {incr iy} {
      lappend grid($ix,$iy) [list $xl $yl $xh $yh $tag]
    }
  }
}

# Add the routed Metal1 of every net, via pads too
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set routed 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || $wire eq ""} {
    continue
  }
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {![$shape isVia]} {
        if {[$shape getTechLayer] eq $metal1} {
          add_shape [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] signal
          incr routed
        }
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      foreach box [$via getBoxes] {
        if {[$box getTechLayer] eq $metal1} {
          add_shape [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] signal
          incr routed
        }
      }
    }
  }
}
puts "final_decaps: $routed routed Metal1 shapes"

# Stop on router patches in Metal1
# The path iterator above skips patches (RECT), and the decoder cannot give
# their offsets here. The router put its patches on Metal2 to Metal5 so far.
set decoder [odb::dbWireDecoder]
set patches 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || $wire eq ""} {
    continue
  }
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_RECT} {
      incr patches
      if {[$decoder getLayer] eq $metal1} {
        error "final_decaps: net [$net getName] has a router patch on Metal1, which this check does not read"
      }
    }
  }
}
puts "final_decaps: $patches router patches, none on Metal1"

# Add the supply grid's Metal1 vias
# The rails themselves are left out, because the decaps' own rails lie on them.
set supply_vias 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set via [$sbox getTechVia]
      if {$via eq "NULL"} {
        set via [$sbox getBlockVia]
      }
      lassign [$sbox getViaXY] x y
      foreach box [$via getBoxes] {
        if {[$box getTechLayer] eq $metal1} {
          add_shape [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] [$net getName]
          incr supply_vias
        }
      }
    }
  }
}
puts "final_decaps: $supply_vias supply via pads on Metal1"

# Metal1 of a master, placed by orientation
set rail_half [expr {round(0.22 * $dbu)}]

proc master_metal1 {master supplies margin} {
  global metal1
  set width [$master getWidth]
  set height [$master getHeight]
  set rects {}
  set boxes {}
  foreach mterm [$master getMTerms] {
    set supply [expr {[$mterm getSigType] in {POWER GROUND}}]
    if {$supply && !$supplies} {
      continue
    }
    set tag [expr {$supply ? [$mterm getName] : "cell"}]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list $box $tag]
      }
    }
  }
  foreach box [$master getObstructions] {
    lappend boxes [list $box cell]
  }
  foreach entry $boxes {
    lassign $entry box tag
    if {[$box getTechLayer] ne $metal1} {
      continue
    }
    set xl [$box xMin]
    set yl [$box yMin]
    set xh [$box xMax]
    set yh [$box yMax]
    if {$margin > 0 && $xl > $margin && $xh < $width - $margin} {
      continue
    }
    if {$supplies} {
      # Cut the rails off, since the row's own supply wiring covers them
      if {$xl <= 0 && $xh >= $width} {
        continue
      }
      set yl [expr {max($yl, $::rail_half)}]
      set yh [expr {min($yh, $height - $::rail_half)}]
      if {$yl >= $yh} {
        continue
      }
    }
    lappend rects [list $xl $yl $xh $yh $tag]
  }
  set placed {}
  foreach orient {R0 MX MY R180} {
    set list {}
    foreach rect $rects {
      lassign $rect xl yl xh yh tag
      if {$orient in {MX R180}} {
        lassign [list [expr {$height - $yh}] [expr {$height - $yl}]] yl yh
      }
      if {$orient in {MY R180}} {
        lassign [list [expr {$width - $xh}] [expr {$width - $xl}]] xl xh
      }
      lappend list [list $xl $yl $xh $yh $tag]
    }
    dict set placed $orient $list
  }
  return $placed
}

# Add the Metal1 of the standard cells near their side edges
set edge_margin [expr {round(0.5 * $dbu)}]
set cell_shapes 0
array set cell_metal1 {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {![string match CORE* $type] || $type eq "CORE_SPACER"} {
    continue
  }
  set name [$master getName]
  if {![info exists cell_metal1($name)]} {
    set cell_metal1($name) [master_metal1 $master 0 $edge_margin]
  }
  set box [$inst getBBox]
  set x [$box xMin]
  set y [$box yMin]
  foreach rect [dict get $cell_metal1($name) [$inst getOrient]] {
    lassign $rect xl yl xh yh tag
    add_shape [expr {$x + $xl}] [expr {$y + $yl}] [expr {$x + $xh}] [expr {$y + $yh}] $tag
    incr cell_shapes
  }
}
puts "final_decaps: $cell_shapes standard cell Metal1 shapes near cell edges"
step_done "shape collection"

# First Metal1 shape of another net too close to a rect list, or nothing
proc metal1_fault {rects} {
  global grid bin space wide_space wide_width
  foreach rect $rects {
    lassign $rect xl yl xh yh net
    set wide [expr {min($xh - $xl, $yh - $yl) >= $wide_width}]
    for {set ix [expr {($xl - $wide_space) / $bin}]} {$ix <= ($xh + $wide_space) / $bin} {incr ix} {
      for {set iy [expr {($yl - $wide_space) / $bin}]} {$iy <= ($yh + $wide_space) / $bin} {incr iy} {
        if {![info exists grid($ix,$iy)]} {
          continue
        }
        foreach shape $grid($ix,$iy) {
          lassign $shape sxl syl sxh syh tag
          if {$tag eq $net} {
            continue
          }
          set dx [expr {max(0, $sxl - $xh, $xl - $sxh)}]
          set dy [expr {max(0, $syl - $yh, $yl - $syh)}]
          if {$dx >= $wide_space || $dy >= $wide_space} {
            continue
          }
          # Wide Metal1 (M1.e) needs 0.22 um whatever the parallel run
          set rule [expr {$wide || min($sxh - $sxl, $syh - $syl) >= $wide_width ? $wide_space : $space}]
          if {$dx * $dx + $dy * $dy < $rule * $rule} {
            return $tag
          }
        }
      }
    }
  }
  return ""
}

# Check each decap against its neighbours
array set decap_metal1 {}
set kept {}
set removed_signal 0
set removed_cell 0
set removed_supply 0
foreach inst $decaps {
  set master [$inst getMaster]
  set name [$master getName]
  if {![info exists decap_metal1($name)]} {
    set decap_metal1($name) [master_metal1 $master 1 0]
  }
  set box [$inst getBBox]
  set x [$box xMin]
  set y [$box yMin]
  set rects {}
  foreach rect [dict get $decap_metal1($name) [$inst getOrient]] {
    lassign $rect xl yl xh yh tag
    lappend rects [list [expr {$x + $xl}] [expr {$y + $yl}] [expr {$x + $xh}] [expr {$y + $yh}] $tag]
  }
  set fault [metal1_fault $rects]
  if {$fault eq ""} {
    lappend kept $inst
  } elseif {$fault eq "signal"} {
    incr removed_signal
    odb::dbInst_destroy $inst
  } elseif {$fault eq "cell"} {
    incr removed_cell
    odb::dbInst_destroy $inst
  } else {
    incr removed_supply
    odb::dbInst_destroy $inst
  }
}
set removed [expr {$removed_signal + $removed_cell + $removed_supply}]
puts "final_decaps: $removed decaps removed, $removed_signal by routed Metal1,\
  $removed_cell by standard cell Metal1, $removed_supply by supply vias"
step_done "Metal1 check"

# Lock the kept decaps
# The repair rounds' remove_fillers takes every unlocked CORE SPACER cell.
set area 0.0
array set count {}
foreach inst $kept {
  $inst setPlacementStatus LOCKED
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr count([$master getName])
}
global_connect

# Check the placement before the fill
# The placer reads the database once a session, so the fill would not see
# the decaps without this check, which reads it again.
check_placement -verbose

# Fill what is left
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
step_done "lock, connect, fill and placement check"

write_db $::env(DECAP_OUT)
step_done "write"

foreach name [lsort [array names count]] {
  puts "final_decaps: $name $count($name) kept"
}
puts [format "final_decaps: %d decaps placed, %d removed by the Metal1 check, %d kept and LOCKED, %.1f um2" \
  [llength $decaps] $removed [llength $kept] $area]
