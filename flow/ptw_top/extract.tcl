# Parasitics of a routed database in a session of their own, which writes
# no database: OpenRCX orders the wires that it extracts, and on top run
# 17's first try the ECO's route session, reading a database saved after
# an extraction, met some 100,000 violations in its first pass (run 16:
# 90).
source [file join [file dirname [info script]] stages.tcl]
read_db $::env(EXTRACT_DB)
top_extract $::env(EXTRACT_SPEF)
