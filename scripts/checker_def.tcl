read_db $::env(CHECKER_DB)
write_def $::env(CHECKER_DEF)
