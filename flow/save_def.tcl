# One saved database as DEF, for the pictures and for tools that can't read the database
read_db $::env(SAVE_DB)
write_def $::env(SAVE_DEF)
