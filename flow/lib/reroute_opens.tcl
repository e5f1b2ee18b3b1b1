# OPEN NETS ROUTED AGAIN
# The incremental detailed route of a routed-repair round can leave a net open without a marker:
# run R26's second round left the clock trunk net clk_trunk_4_net with its Metal4 segment missing
# at x 990.24, y 644.28 to 675.36, and sign-off S11 failed routing, LVS, DRC and parasitics on it.
# This stage reads the round's extracted routes (OPENS_SPEF_STEM), takes the wires off every net
# whose driver they annotate only in part, and routes those nets again on their global routes,
# with the rest of the block as it is. A side trial on R26's database routed clk_trunk_4_net so
# with 0 markers in about 12 minutes. The stage fails if a net is still open by the router's own
# count, or if markers or antenna violations are left; the finish stage then checks the
# extraction again.
source flow/lib/load.tcl
source flow/lib/opens.tcl
source flow/lib/markers.tcl
source flow/$design/route.tcl
set ::clock_tree_built 1
load_stage $::env(OPENS_INPUT)
set_routing_layers -signal $route_layers
set block [ord::get_db_block]
set stage_name [file rootname [file tail $::env(OPENS_OUTPUT)]]
read_corner_spefs $::env(OPENS_SPEF_STEM)
set drivers [partly_annotated_drivers $report_dir/${stage_name}_annotation.txt]
set names {}
foreach driver $drivers {
    set pin [get_pins -quiet $driver]
    if {[llength $pin]} {
        set net [get_nets -of_objects $pin]
    } else {
        set port [get_ports -quiet $driver]
        if {![llength $port]} {
            error "open driver $driver is neither a pin nor a port"
        }
        set net [get_nets -of_objects $port]
    }
    if {[llength $net] != 1} {
        error "open driver $driver drives [llength $net] nets"
    }
    lappend names [get_full_name $net]
}
set fd [open $report_dir/${stage_name}.txt w]
puts $fd "nets open after extraction of $::env(OPENS_SPEF_STEM): [llength $names]"
foreach driver $drivers name $names {
    puts $fd "  $name (driver $driver)"
}
puts "nets open after extraction: [llength $names] $names"
if {[llength $names]} {
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "open net $name not found in the database"
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    set drc_report $report_dir/${stage_name}_drc.rpt
    set route_args [list -output_drc $drc_report -drc_report_iter_step 5 -verbose 1]
    detailed_route {*}$route_args
    set markers [reroute_marker_nets $drc_report $route_args $marker_rounds]
    set antennas [check_antennas -report_file $report_dir/${stage_name}_antennas.txt]
    set routed [design_is_routed -verbose]
    puts $fd "detailed route of those nets: $markers markers, $antennas antenna violations, routed $routed"
    close $fd
    if {$markers || $antennas || !$routed} {
        write_db $build_dir/${stage_name}_failed.odb
        error "route of the open nets left $markers markers and $antennas antenna violations, routed $routed"
    }
} else {
    close $fd
}
write_stage $::env(OPENS_OUTPUT)
