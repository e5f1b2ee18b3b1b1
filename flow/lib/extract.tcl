source flow/lib/load.tcl
set ::clock_tree_built 1
load_stage $::env(EXTRACT_DB)

# Extraction alters the wires in the database, so it runs in a session of its own and writes
# only the SPEFs: nominal, and one for each corner.
write_corner_spefs $::env(EXTRACT_STEM)
