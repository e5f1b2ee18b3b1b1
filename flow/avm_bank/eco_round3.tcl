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
# The second round's buffering can string single-strength buffers again after its own chain
# removal: on R39's base it left 45 sg13g2_buf_1 in a row (rebuffer28953 to rebuffer28994) from
# u_seq.phase towards the probe registers, -1.740 ns extracted. This round takes such links out on
# the failing paths first, as the revision's third round does, and then sizes.
set eco_buffer_chains 1
set eco_unbuffer_sizes {sg13g2_buf_1 sg13g2_buf_2}
