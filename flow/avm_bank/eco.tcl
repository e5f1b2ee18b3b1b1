# ROUTED REPAIR
# The base revision repairs its last misses on the routed database, before fill.
set eco_input $build_dir/5_route.odb
set eco_spef_stem $build_dir/5_route
set eco_output $build_dir/5_2_eco.odb
set eco_max_buffer_percent 4 ;# of all cells, the share that the 8.0 ns revision may add or move
set eco_incremental_nets 300 ;# touched nets above which the routed repair routes the block anew
