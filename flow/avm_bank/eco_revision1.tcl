# FIRST REVISION ROUND (125 MHz)
# It starts from the base's final database and its extracted routes, and repairs edges, loads,
# setup and hold, within the share of cells that the revision may add or move.
set eco_setup_margin 0.05
# electrical repair too: the base's sign-off S10 left one macro output at 66.6 fF for 64
set eco_electrical 1
set eco_hold_buffer_percent 1
set eco_keep_placement 1 ;# the revision's changed cells count the moved ones
set eco_input $::env(ECO_INPUT)
set eco_spef_stem $::env(ECO_SPEF_STEM)
set eco_setup_args [list -max_buffer_percent 3]
# The base's final database carries global routes that miss pins of cells that its rounds
# moved; on R27's, the revision's buffering stopped with RSZ-0074 (flow/lib/eco.tcl).
set eco_route_path_nets 1
