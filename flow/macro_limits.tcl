# SRAM pins on nets changed by a fast round

# A hold delay cell can pass at the fast corner and fail at the slow one:
# hold21573 drove bank_ram2's A_ADDR[6] at 0.210 ns fast and 0.623 ns slow,
# against 0.595 (run make_r13c). SRAM input slews read 2.24 to 3.02 times
# higher at slow than at fast on that database, and a round reads the nets
# that it changes up to 1.26 times low on slew and 1.48 times low on load
# (runs/eco_margins.rst). Each SRAM input on a net that this round changed
# gets an sg13g2_buf_4 at its pin when it reads over 0.15 ns, and each SRAM
# output over 34 fF, so that both stay inside 0.595 ns and 64 fF at slow.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set input_limit 0.15
set output_limit 0.034
set tag_map {. _ [ _ ] _ $ _ / _ \\ {}}
set count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set net_name [$net getName]
    if {[dict exists $before_pins $net_name] && [dict get $before_pins $net_name] eq [net_pins $net]} {
      continue
    }
    set pin_name [$inst getName]/[[$iterm getMTerm] getName]
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      continue
    }
    set tag $::env(ECO_ROUND)_[string map $tag_map $pin_name]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [$inst getLocation] x y
    }
    set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    if {[$iterm isInputSignal]} {
      set slew [get_property $pin slew_max]
      if {$slew <= $input_limit} {
        continue
      }
      insert_buffer -buffer_cell sg13g2_buf_4 -net $net_name -load_pins [list $pin_name] \
        -location $location -buffer_name limit_$tag -net_name limit_$tag
      puts [format "macro limits: %s at %.3f ns buffered at its pin" $pin_name $slew]
    } elseif {[$iterm isOutputSignal]} {
      sta::redirect_string_begin
      report_net -digits 4 $net_name
      set text [sta::redirect_string_end]
      if {![regexp {Total capacitance: [0-9.]+-([0-9.]+)} $text -> capacitance]} {
        error "macro limits: no capacitance read for $net_name"
      }
      if {$capacitance <= $output_limit} {
        continue
      }
      insert_buffer -buffer_cell sg13g2_buf_4 -net $net_name -location $location \
        -buffer_name limit_$tag -net_name limit_$tag
      puts [format "macro limits: %s at %.1f fF buffered at its pin" $pin_name [expr {$capacitance * 1000}]]
    } else {
      continue
    }
    incr count
  }
}
puts "macro limits: $count SRAM pins on changed nets buffered"
