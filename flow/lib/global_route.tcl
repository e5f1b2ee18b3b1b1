source flow/lib/load.tcl
source flow/lib/ports.tcl
source flow/$design/clock.tcl
source flow/$design/route.tcl
set ::clock_tree_built 1
load_stage $build_dir/4_cts.odb
foreach cell $dont_use_cells {
    set_dont_use [get_lib_cells */$cell]
}

# GLOBAL ROUTE
# Without -allow_congestion the router stops with an error on any overflow left.
set_routing_layers -signal $route_layers
dict for {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_iterations $congestion_iterations \
    -congestion_report_file $report_dir/grt_congestion.rpt -verbose

# TIMING REPAIR
# Only when the routed estimate misses a margin or a limit, because repair at this stage is slow.
estimate_parasitics -global_routing
set_max_transition $max_data_slew [current_design]
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts [format "global route estimate: setup %.3f ns, hold %.3f ns, %d slew or capacitance violations" \
    $setup_slack $hold_slack $electrical]
set repaired 0
if {$electrical} {
    repair_design_both_modes -slew_margin 10 -cap_margin 10
    set repaired 1
    # a slow net can hide the real setup slack until its slew is repaired
    estimate_parasitics -global_routing
    set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
    puts [format "after electrical repair: setup %.3f ns" $setup_slack]
}
# Setup repair on global routes is slow, so it runs only when the miss is small. A larger miss
# goes back to the netlist and the placement repair. The repair sizes and swaps only: with
# buffering it strung single-strength buffers on paths with room and then failed on them: in a trial of the ten-lane design 26 in a row took 4.4 ns of
# the stream output's enable (-0.817 ns against -0.246 ns by sizing alone). Taking such chains out
# here is not possible, because remove_buffers stops with a segmentation fault in
# GlobalRouter::removeNet once the router holds routes.
if {$setup_slack < $setup_margin && $setup_slack > $setup_margin - $grt_repair_window} {
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffering
    set repaired 1
} elseif {$setup_slack < $setup_margin} {
    puts [format "setup repair skipped: %.3f ns is more than %.2f ns below the margin" $setup_slack $grt_repair_window]
}
if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin
    set repaired 1
}
# Port buffers go in here, with the last netlist change before detailed routing.
global_route -start_incremental
set port_buffers [buffer_bare_ports $port_buffer grt_port_buffer]
puts "port buffers added: $port_buffers"
if {$repaired || $port_buffers} {
    detailed_placement
    check_placement -verbose
    connect_supplies
}
global_route -end_incremental -congestion_report_file $report_dir/grt_congestion_repair.rpt

# ANTENNAS
repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
check_placement -verbose
connect_supplies
check_antennas -report_file $report_dir/grt_antennas.txt

# REPORTS
estimate_parasitics -global_routing
set timing_report $report_dir/grt_timing.txt
set fd [open $timing_report w]
puts $fd "setup worst slack [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns"
puts $fd "setup total negative slack [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ns"
puts $fd "hold worst slack [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ns"
close $fd
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end >> $timing_report
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end >> $timing_report
report_design_area

write_stage $build_dir/5_1_grt.odb
