# Fails on any net of the final database that its extraction shows open (flow/lib/opens.tcl).
# CHECK_DB is the database and CHECK_SPEF the stem of its corner SPEFs.
source flow/lib/load.tcl
source flow/lib/opens.tcl
set ::clock_tree_built 1
load_stage $::env(CHECK_DB)
read_corner_spefs $::env(CHECK_SPEF)
set drivers [partly_annotated_drivers $report_dir/check_opens.txt]
if {[llength $drivers]} {
    puts "FAIL opens: [llength $drivers] partly annotated drivers: $drivers"
    exit 1
}
puts "PASS opens: every driven net is annotated whole ([llength [get_nets *]] nets)"
