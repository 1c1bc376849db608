# Hand-off abstract and netlist

read_db $::env(HANDOFF_ODB)
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_DIR)/ofdr_chip.lef
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 sg13g2_decap_4 sg13g2_decap_8} $::env(HANDOFF_DIR)/ofdr_chip.v
puts "handoff: abstract and netlist in $::env(HANDOFF_DIR)"
