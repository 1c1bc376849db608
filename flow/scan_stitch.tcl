# Scan chain stitching

set block [ord::get_db_block]
set chain_count 8
set column_width [expr {20 * [$block getDbUnitsPerMicron]}]

# Collect the scan flops at their global placement
# Spare flip-flops never clock, so they stay out of the chains.
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_sdfrbpq?_[0-9]$} [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set flops [lsort -integer -index 2 $flops]
set total [llength $flops]

# Serpentine order through one band, in columns from west to east
proc band_order {band column_width} {
  set columns [dict create]
  foreach flop $band {
    dict lappend columns [expr {[lindex $flop 1] / $column_width}] $flop
  }
  set order {}
  set upward 1
  foreach column [lsort -integer [dict keys $columns]] {
    set members [lsort -integer -index 2 [dict get $columns $column]]
    if {!$upward} {
      set members [lreverse $members]
    }
    lappend order {*}$members
    set upward [expr {!$upward}]
  }
  return $order
}

# Stitch chain k through the k-th band from the south, from the core side of
# adc_a_data[k] to the scan output mux in front of out_data[k]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last [expr {($chain + 1) * $total / $chain_count - 1}]
  set order [band_order [lrange $flops $first $last] $column_width]

  # A chain must not end on a synchronizer's first stage, whose output would
  # then reach a pin through the mux.
  if {[regexp {sync[^/]*[./]meta} [[lindex $order end 0] getName]]} {
    set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
  }

  set previous [[[$block findInst u_pad_adc_a_data_$chain] findITerm p2c] getNet]
  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SCD] connect $previous
    set output [$inst findITerm Q]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain${chain}_[$inst getName]"]
      $output connect $previous
    }
  }

  # Replace the tie on the mux's chain input with the chain's last flop
  # Placement may have buffered the mux output, so look back through buffers
  set mux [[[[$block findInst u_pad_out_data_$chain] findITerm c2p] getNet] getFirstOutput]
  set mux [$mux getInst]
  while {[string match sg13g2_buf_* [[$mux getMaster] getName]]} {
    set mux [[[[$mux findITerm A] getNet] getFirstOutput] getInst]
  }
  if {![string match sg13g2_mux2_* [[$mux getMaster] getName]]} {
    error "scan: out_data\[$chain\] is driven by [$mux getName], not a scan output mux"
  }
  set chain_input [$mux findITerm A1]
  set tie [$chain_input getNet]
  set tie_driver [$tie getFirstOutput]
  if {$tie_driver eq "NULL" || [[[$tie_driver getInst] getMaster] getName] ne "sg13g2_tielo"} {
    error "scan: mux [$mux getName] has no tie on its chain input"
  }
  $chain_input disconnect
  $chain_input connect $previous
  if {[llength [$tie getITerms]] == 1} {
    odb::dbInst_destroy [$tie_driver getInst]
    odb::dbNet_destroy $tie
  }
  puts "scan: chain $chain has [llength $order] flops, from adc_a_data\[$chain\] to [$mux getName]"
}
