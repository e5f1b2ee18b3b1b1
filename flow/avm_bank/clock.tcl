# CLOCK PORTS
set core_clock clk
set apb_clock pclk

# WIRES
# Every clock net above the leaves is routed on these layers (stored in the block), so the tree
# is built and timed with their resistance and capacitance.
set clock_layers {Metal4 Metal5}
set trunk_rule_width 0.40 ;# twice the minimum on Metal4 and Metal5
set trunk_rule_spacing 0.42

# TRUNK
# On Metal4 and Metal5 a stage of 400 um costs about 0.13 ns at the slow corner, mostly the
# buffer's own delay.
set trunk_buffer sg13g2_buf_16
set trunk_spacing 400.0
set pad_buffer sg13g2_buf_16

# TREE
# Liberty limits every net to a fanout of 8, the clock too, so leaf clusters hold at most 8 sinks.
set clock_fanout 8
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
set cts_cluster_size $clock_fanout
set cts_cluster_diameter 60
set cts_buffer_distance 300 ;# 200 gave 0.24 ns more insertion and the same skew
set leaf_move_distance 150 ;# um from a leaf buffer to the centre of its sinks

# MACROS
set macro_clock_pins {A_CLK B_CLK}
# The 512x64 read closes only if the macro is clocked no later than its capture flops, so its
# clock may not arrive after the earliest of them.
set early_macros {RM_IHPSG13_1P_512x64_c2_bm_bist}

# TIMING REPAIR AFTER THE TREE
set setup_margin 0.33 ;# the 8.0 ns revision takes 0.323 ns from every path
set hold_margin 0.05
