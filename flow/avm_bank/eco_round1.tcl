# FIRST ROUND (base)
# Repairs the detailed route's misses on its extracted routes; changed cells may move.
set eco_input $build_dir/5_route.odb
set eco_spef_stem $build_dir/5_route
set eco_setup_margin {} ;# the base flow's setup margin
set eco_electrical 1
set eco_setup_args {}
set eco_hold_buffer_percent $eco_max_buffer_percent
set eco_keep_placement 0
