# DEF of a saved database, for the sign-off checks and pictures
read_db $::env(DB)
write_def $::env(DEF)
