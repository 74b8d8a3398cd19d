# ============================================================================
# extract.tcl -- extracted parasitics of a routed database, in a session of
# its own
# ============================================================================
#
# ODB names the database and SPEF the file to write. The session never
# writes the database: extraction rewrites the wires in memory (in r11 the
# wire data of the routed database fell from 5,727,952 to 2,574,480 entries,
# the router's patches among them), and a database written after it gave
# the ECO's detailed route over 1.7 million markers in its first pass.

source [file join [file dirname [info script]] common.tcl]

read_db $::env(ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(SPEF)
