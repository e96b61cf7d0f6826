read_db $::env(INPUT_DB)
write_def $::env(OUT_DIR)/5_place.def
