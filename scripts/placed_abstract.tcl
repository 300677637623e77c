# Partition abstract from the placement

# Read the placed partition
read_db $::env(PLACED_DB)

# Write the LEF view as the routed partition's is written. The outline and
# pins are frozen, so they equal the routed view's; only the blockages differ.
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
puts "Final: abstract of [[ord::get_db_block] getName] written to $::env(ABSTRACT_LEF)"
