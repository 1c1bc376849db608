# Decap test databases

read_db $::env(SOURCE_ODB)
set block [ord::get_db_block]

# Replace the fillers with decaps
# Decaps alone leave gaps they cannot fill, so the one- and two-site fill cells
# close them and are renamed away from the DECAP_ prefix.
remove_fillers
filler_placement -prefix DECAP_ {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
set renamed 0
foreach inst [$block getInsts] {
    if {[string match DECAP_* [$inst getName]] && [string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        $inst rename "FILLER_[string range [$inst getName] 6 end]"
        incr renamed
    }
}
puts "decap_fill: $renamed fill cells renamed"

# Lock every decap
set decaps {}
foreach inst [$block getInsts] {
    if {[string match DECAP_* [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend decaps $inst
    }
}
puts "decap_fill: [llength $decaps] decaps placed and locked"
write_db $::env(LOCKED_ODB)

# Free one decap for the bad case
set first [lindex $decaps 0]
$first setPlacementStatus PLACED
puts "decap_fill: [$first getName] unlocked"
write_db $::env(UNLOCKED_ODB)
