source flow/lib/load.tcl
set ::clock_tree_built 1
load_stage $build_dir/6_final.odb
read_corner_spefs $build_dir/6_final
set handoff_dir $build_dir/handoff
file mkdir $handoff_dir

# TIMING VIEW
# The chip times its own drivers, so the views leave out the driving cells of the block's SDC.
set_drive 0 [all_inputs]
foreach corner [dict keys $corner_libs] {
    write_timing_model -scene $corner -library_name ${design}_$corner -cell_name $design \
        $handoff_dir/${design}_$corner.lib
}

# ABSTRACT
if {[info exists ::env(ABSTRACT)]} {
    write_abstract_lef -bloat_occupied_layers $handoff_dir/$design.lef
}
