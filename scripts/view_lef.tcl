read_db $::env(VIEW_ODB)

# Every layer that holds a shape inside the block, M1 to M9 included, is
# blocked over the whole outline, so the top routes no signal across it.
write_abstract_lef -bloat_occupied_layers $::env(VIEW_FILE)
