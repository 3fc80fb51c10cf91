# One stage's database as DEF
read_db $::env(RDO_ODB)
write_def $::env(RDO_DEF)
