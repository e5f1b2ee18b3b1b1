# ROUTED REPAIR
# The base revision repairs its last misses on the routed database, before fill, in both modes.
set eco_input $build_dir/5_route.odb
set eco_spef $build_dir/5_route.spef
set eco_output $build_dir/5_2_eco.odb
set shift_sdc constraints/avm_bank.shift.sdc
set eco_max_buffer_percent 4 ;# of all cells, the share that the 8.0 ns revision may add or move
set port_buffer sg13g2_buf_4
