# GLOBAL ROUTE
# Metal1 holds the rails and the cell pins, so the router reaches it only for pin access.
set route_layers Metal2-Metal5
# Share of each layer held back from the global router. With 0.65 on Metal2 and 0.5 on Metal3
# the nets into the macro channels overflowed at the channel mouths and over the macros' south
# ends (run R18: 4,543 overflows after three iterations), while these values routed with none.
# Metal4 keeps no reserve: in run R23 three gcells in the pin channel between u_state_2 and
# u_state_3 stayed one vertical track short and the router stopped refining (GRT-0230), while
# Metal4, the channel's second vertical layer, was 21% used.
set route_layer_adjustments {Metal2 0.3 Metal3 0.3 Metal4 0.0 Metal5 0.1}
set congestion_iterations 100
set grt_repair_window 1.5 ;# ns below the setup margin within which setup is repaired here
# Liberty lets a cell drive edges of up to 2.5 ns. On the routed R21 single-strength gates drove
# 0.16 pF with 2.35 ns edges on the APB read path (-3.137 ns at sign-off), and sizing cannot help
# a cell that has no stronger variant. Repair holds data edges to this instead, at the slow corner.
set max_data_slew 0.75
# Every digital port gets a buffer of this size at its pin, if the repairs left it bare.
set port_buffer sg13g2_buf_4
# The SRAM views limit every output to 0.064 pF. The routed repair buffers a macro output at its
# pin once its extracted load comes within 10% of that (flow/lib/ports.tcl).
set macro_output_limit 0.064
set macro_output_buffer sg13g2_buf_4

# ANTENNAS
# Every repair after detailed routing reruns the router's first passes (6 to 12 minutes),
# so diodes go in on the global routes, with a margin, and at most two rounds follow.
set antenna_diode sg13g2_antennanp
set antenna_iterations 5
set antenna_ratio_margin 20
set antenna_rounds 2
set marker_rounds 2 ;# rounds that route the nets of the last markers anew (flow/lib/markers.tcl)

# FILL
# Decap cells break M1.b next to some cells, so the rows are filled with plain spacers.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# POWER FEED
# The chip's TopMetal2 straps cross the block's TopMetal1 straps, each rail at 180 um pitch and
# VSS half a pitch above VDD, centred on the straps. Sign-off feeds the grid at those crossings.
set feed_layer TopMetal1
set feed_pitch 180.0
set feed_file signoff/avm_bank.power.toml
