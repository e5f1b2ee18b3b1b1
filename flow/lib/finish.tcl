source flow/lib/load.tcl
source flow/lib/opens.tcl
source flow/$design/route.tcl
source flow/$design/eco.tcl
set ::clock_tree_built 1
load_stage $::env(FINISH_DB)

# FILL CELLS
filler_placement $fill_cells
check_placement -verbose
connect_supplies

# DATABASE AND NETLIST
# The DEF is written before extraction, which drops the router's patches from the wires.
write_stage $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells $fill_cells $build_dir/6_final.v

# EXTRACTED TIMING
write_corner_spefs $build_dir/6_final
read_corner_spefs $build_dir/6_final
# The stage fails on a net that the extraction shows open (flow/lib/opens.tcl).
set open_drivers [partly_annotated_drivers $report_dir/final_annotation.txt]
if {[llength $open_drivers]} {
    error "[llength $open_drivers] nets open after extraction, at drivers $open_drivers"
}
set timing_report $report_dir/final_timing.txt
set fd [open $timing_report w]
puts $fd "setup worst slack [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns"
puts $fd "setup total negative slack [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ns"
puts $fd "hold worst slack [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ns"

# The 8.0 ns revision takes 0.323 ns from every setup path.
set eco_paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.323]
puts $fd "setup endpoints below +0.323 ns: [llength $eco_paths]"
close $fd
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end >> $timing_report
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_electrical.txt
report_design_area
