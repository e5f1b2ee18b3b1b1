# THIRD REVISION ROUND (125 MHz): BUFFER CHAINS, USEFUL SKEW AND WEAK DRIVERS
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
# R32's revision ended at -0.138 ns with this round as above: its worst paths ran through chains
# of single-strength buffers left by the base's second round (eight sg13g2_buf_1 in a row before
# u_inj_beta.b_din[15]) and ended at lane 2's operand select gate _71023_ (sg13g2_nand4_1) driving
# its repeater 116 um away at 0.66 ns of slew. The round first takes out the links of such chains
# on the failing paths (flow/lib/eco_unbuffer.tcl), then gives the clock skew, then moves the
# repeater of a weak driver to its side. Trials of this round on R32's second-round routes:
# the chains alone -0.083 ns extracted; the chains with buffering in the repair -0.026 ns; the
# chains and the weak driver moves, as set here, see the run record.
set eco_buffer_chains 1
set eco_unbuffer_sizes {sg13g2_buf_1 sg13g2_buf_2}
set eco_pull_repeaters 1
set eco_pull_sizes {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
# An edge slower than 0.4 ns at the slow corner and a wire longer than 50 um: the repeater moves
# to 5 um from its driver.
set eco_pull_min_slew 0.4
set eco_pull_min_um 50
set eco_pull_to_um 5
