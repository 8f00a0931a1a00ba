# database to DEF, for the picture, the early sign-off and the checks
read_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
