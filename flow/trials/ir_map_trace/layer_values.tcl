# Layer resistances that the IR solver sees, before and after setRC.tcl
# Env: LAYER_ODB, LAYER_PLATFORM, LAYER_LIBERTY (for the command units)
read_liberty $::env(LAYER_LIBERTY)
read_db $::env(LAYER_ODB)
set tech [ord::get_db_tech]
set names {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2}

# Print the database's stored values
foreach name $names {
  puts "layer_values: stored $name [[$tech findLayer $name] getResistance]"
}

# Print what the solver takes after the platform's values are read
# A routing layer's per-metre value times its width gives ohms per square.
source $::env(LAYER_PLATFORM)/setRC.tcl
set corner [sta::cmd_scene]
foreach name $names {
  set layer [$tech findLayer $name]
  set value [est::layer_resistance $layer $corner]
  if {[$layer getType] eq "ROUTING"} {
    set value [expr {$value * [$layer getWidth] / double([$tech getDbUnitsPerMicron]) * 1e-6}]
  }
  puts "layer_values: solver $name $value"
}
