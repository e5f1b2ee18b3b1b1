source flow/lib/load.tcl
source flow/lib/markers.tcl
source flow/$design/route.tcl
set ::clock_tree_built 1
load_stage $build_dir/5_1_grt.odb
set_routing_layers -signal $route_layers
dict for {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
if {![grt::have_routes]} {
    error "5_1_grt.odb holds no global routes"
}

# DETAILED ROUTE
# The router takes its layers from set_routing_layers.
set drc_report $report_dir/route_drc.rpt
set route_args [list -output_drc $drc_report -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_args

# ANTENNAS
set round 0
while {[check_antennas -report_file $report_dir/route_antennas.txt] && $round < $antenna_rounds} {
    # On detailed routes the repair takes a single iteration.
    repair_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_ratio_margin
    connect_supplies
    detailed_route {*}$route_args
    incr round
}

# CHECKS
# The stage fails on any marker, open net or antenna left, and keeps the database for inspection.
set markers [reroute_marker_nets $drc_report $route_args $marker_rounds]
set antennas [check_antennas -report_file $report_dir/route_antennas.txt]
set routed [design_is_routed -verbose]
puts "detailed route: $markers markers, $antennas antenna violations, routed $routed, $round antenna rounds"
report_design_area
if {$markers || $antennas || !$routed} {
    write_db $build_dir/5_route_failed.odb
    error "detailed route left $markers markers and $antennas antenna violations, routed $routed"
}

write_stage $build_dir/5_route.odb
