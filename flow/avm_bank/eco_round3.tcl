# THIRD ROUND (base)
# Sizing alone, on the extracted routes of the second round after its open nets are routed.
# R27's second round read +0.254 ns by estimate and -0.088 ns extracted, on a path through
# nine single-strength buffers in series that its buffering had added; a trial of this round
# resized 60 cells, added none, and read +0.205 ns extracted. A sizing move keeps the netlist,
# and so needs no global route of a new net: buffering moves in a trial of the round on the
# same database stopped with RSZ-0074 on a net whose stored global route missed a moved pin.
set eco_input $build_dir/5_4_opens.odb
set eco_spef_stem $build_dir/5_4_opens
set eco_output $build_dir/5_5_eco.odb
set eco_setup_margin {} ;# the base flow's setup margin
set eco_electrical 1
set eco_setup_args {-sequence sizeup}
set eco_hold_buffer_percent 1
set eco_keep_placement 1
