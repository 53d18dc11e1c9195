read_db $::env(VIEW_ODB)

# Every layer that carries wiring inside the block is blocked whole, so the
# top routes over the block only on M8 and M9 outside the supply straps.
write_abstract_lef -bloat_occupied_layers $::env(VIEW_FILE)
