# LEF abstract of the final layout

read_db $::env(ODB)

# Every layer in use is blocked over the die, so the top routes nothing across the block and reaches only its pins.
write_abstract_lef -bloat_occupied_layers $::env(LEF)
