source flow/lib/load.tcl
load_stage $build_dir/3_2_scan.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach cell $dont_use_cells {
    set_dont_use [get_lib_cells */$cell]
}
check_constraints $report_dir/place_check_setup.txt

# ELECTRICAL REPAIR
# Every constant pin gets a tie cell of its own next to it, so that no tie net runs up a macro channel.
repair_tie_fanout -separation 2 [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation 2 [lindex $tie_high 0]/[lindex $tie_high 1]
# Fanout trees of sg13g2_buf_1 cost 0.8 ns a stage on the sequencer's decode nets, so the
# repair builds its trees from larger buffers. A second pass repairs the nets that the first
# pass's fanout buffers leave too slow, such as the SRAM address nets with their 0.6 ns slew limit.
set_dont_use [get_lib_cells */sg13g2_buf_1]
estimate_parasitics -placement
repair_design_both_modes -slew_margin 10 -cap_margin 10
estimate_parasitics -placement
repair_design_both_modes -slew_margin 10 -cap_margin 10
unset_dont_use [get_lib_cells */sg13g2_buf_1]
report_design_area

# DETAILED PLACEMENT
set_placement_padding -global -left 0 -right 0
detailed_placement
optimize_mirroring
check_placement -verbose
connect_supplies

# REPORTS
report_stage_timing place

write_stage $build_dir/3_place.odb
