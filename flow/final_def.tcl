# the routed design as DEF, which sign-off reads and extracts
read_db $::env(FINAL_DB)
write_def $::env(FINAL_DEF)
