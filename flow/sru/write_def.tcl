# DEF copy of a stage's database, for pictures and sign-off
read_db $::env(SRU_ODB)
write_def $::env(SRU_DEF)
