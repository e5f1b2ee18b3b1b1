source flow/lib/load.tcl
load_stage $build_dir/3_place.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach cell $dont_use_cells {
    set_dont_use [get_lib_cells */$cell]
}

# TIMING REPAIR
# Setup is repaired before the clock tree, so that the tree starts from a design near its period.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0 -repair_tns 50 -max_passes 500
report_design_area

# REBUFFER CHAINS
set chain_buffers [rebuffer_chain_members]
puts "rebuffer chain members: [llength $chain_buffers]"
if {[llength $chain_buffers]} {
    remove_buffers {*}$chain_buffers
    estimate_parasitics -placement
    # The chains stood on long wires too, which now get repeaters of a proper size.
    repair_design_both_modes -max_wire_length $max_wire_length -slew_margin 10 -cap_margin 10
    estimate_parasitics -placement
    repair_timing -setup -setup_margin 0.0 -repair_tns 50 -max_passes 200 -skip_buffering
    report_design_area
}

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
connect_supplies

# REPORTS
report_stage_timing repair

write_stage $build_dir/3_repair.odb
