# Writes the DEF of one database: DB and DEF name the files (used by compare_builds.py)
read_db $::env(DB)
write_def $::env(DEF)
