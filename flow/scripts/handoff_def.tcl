read_db $::env(FINAL_DB)
write_def $::env(LAYOUT_DEF)
