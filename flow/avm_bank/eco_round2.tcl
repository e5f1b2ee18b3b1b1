# SECOND ROUND (base)
# The first round routes about 7,000 nets again and judges them by estimate; its extraction
# then still showed misses (S10: -0.175 ns setup on three endpoints, one macro output at
# 66.6 fF for 64). The second round repairs those on the first round's extracted routes,
# with every unchanged cell locked, and routes its few changed nets incrementally.
set eco_input $build_dir/5_2_eco.odb
set eco_spef_stem $build_dir/5_2_eco
set eco_output $build_dir/5_3_eco.odb
set eco_setup_margin {} ;# the base flow's setup margin
set eco_electrical 1
set eco_setup_args {}
set eco_hold_buffer_percent 1
set eco_keep_placement 1
# The first round's buffering can string single-strength buffers on a failing path: on the
# ten-lane base (R36) 31 sg13g2_buf_1 in a row took 5.3 ns of the stream output's enable and left
# -2.198 ns extracted. The links of such chains on failing paths come out first
# (flow/lib/eco_unbuffer.tcl).
set eco_buffer_chains 1
set eco_unbuffer_sizes {sg13g2_buf_1 sg13g2_buf_2}
# The whole block is routed again in this round. On the ten-lane base with the trapezoidal DC link
# (R39) its incremental route of 200 nets ended in the router's connectivity error (DRT-0206) on
# clk_trunk_4_net, a clock net that the round had not touched, and stopped the flow.
set eco_incremental_nets 0
