# DEF of a stage's database, for the open tools
read_db $::env(STAGE_DB)
write_def $::env(DEF_OUT)
