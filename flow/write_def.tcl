# Database to DEF, for the open tools and sign-off
read_db $::env(ODB)
write_def $::env(DEF)
