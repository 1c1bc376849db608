# Copy of a database without the cells of one name pattern
# Env: DROP_ODB (input), DROP_PATTERN (glob on instance names), DROP_OUT
read_db $::env(DROP_ODB)
set block [ord::get_db_block]

# Destroy the matching cells
# The spares and their tie nets are dont_touch, which is released first.
set count 0
set touched {}
foreach inst [$block getInsts] {
  if {![string match $::env(DROP_PATTERN) [$inst getName]]} {
    continue
  }
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      $net setDoNotTouch 0
      dict set touched [$net getName] 1
    }
  }
  odb::dbInst_destroy $inst
  incr count
}
puts "drop_cells: $count cells named $::env(DROP_PATTERN) destroyed"
if {$count == 0} {
  error "drop_cells: no cell matches $::env(DROP_PATTERN)"
}

# Destroy the nets left without a pin
# A routed net with no pin is written to SPEF with an empty connection list,
# which read_spef rejects.
set emptied 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr emptied
  }
}
puts "drop_cells: $emptied nets left without a pin destroyed"

write_db $::env(DROP_OUT)
puts "drop_cells: wrote $::env(DROP_OUT)"
