# Resumes a routed repair that stopped on detailed-route markers: reads 5_2_eco_failed.odb,
# routes the marker nets anew (flow/lib/markers.tcl) and, if the block is then clean, writes
# 5_2_eco.odb. Run R24's routed repair stopped so, on a stage without marker rounds.
source flow/lib/load.tcl
source flow/lib/markers.tcl
source flow/$design/route.tcl
set ::clock_tree_built 1
load_stage $build_dir/5_2_eco_failed.odb
set_routing_layers -signal $route_layers
set drc_report $report_dir/eco_drc.rpt
set route_args [list -output_drc $drc_report -drc_report_iter_step 5 -verbose 1]
set markers [reroute_marker_nets $drc_report $route_args $marker_rounds]
set antennas [check_antennas -report_file $report_dir/eco_antennas.txt]
set routed [design_is_routed -verbose]
puts "eco resume: $markers markers, $antennas antenna violations, routed $routed"
if {$markers || $antennas || !$routed} {
    error "eco resume left $markers markers and $antennas antenna violations, routed $routed"
}
write_stage $build_dir/5_2_eco.odb
