source flow/lib/load.tcl
set ::clock_tree_built 1
load_stage $::env(EXTRACT_DB)

# Extraction alters the wires in the database, so it runs in a session of its own and writes
# only the SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
