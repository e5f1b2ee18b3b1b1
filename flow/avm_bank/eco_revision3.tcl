# THIRD REVISION ROUND (125 MHz): USEFUL SKEW
# R28's two revision rounds left -0.037 ns on 7 endpoints; its worst path runs from lane 6's
# output stage west to lane 2's operand select gates and back east to lane 2's operand register.
# Sizing on a frozen placement gained a few picoseconds per round, and moving the select gates
# onto the line was held back by their other inputs (+0.156 ns). This round gives the capturing
# registers a later clock by making their leaf buffers smaller, where the paths that they launch
# and their hold leave room (flow/lib/eco_skew.tcl), then sizes data-path cells for what is left.
set eco_input $build_dir/5_6_opens.odb
set eco_spef_stem $build_dir/5_6_opens
set eco_output $build_dir/5_7_eco.odb
set eco_setup_margin 0.05
set eco_electrical 1
set eco_hold_buffer_percent 1
set eco_keep_placement 1
set eco_setup_args {-sequence sizeup}
set eco_useful_skew 1
set eco_skew_sizes {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
# Sign-off holds clock-pin slew to 150 ps at the typical corner. R28's worst clock pin read
# 154.8 ps at the slow corner here and 109.4 ps at typical in sign-off (S15), a ratio of 1.41, so
# 0.19 ns at slow keeps a resized leaf about 10% inside the limit.
set eco_skew_max_slew 0.19
