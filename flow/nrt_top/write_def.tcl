# A placed database as DEF, for the picture and for sign-off's early run
read_db $::env(NRT_ODB)
write_def $::env(NRT_DEF)
