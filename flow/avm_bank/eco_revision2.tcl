# SECOND REVISION ROUND (125 MHz)
# Sizing alone on the first round's extracted routes after its open nets are routed, as in the
# base's third round. A trial of the first round by sizing alone on R27's database read
# -0.006 ns by estimate and -0.200 ns extracted.
set eco_setup_margin 0.05
set eco_electrical 1
set eco_hold_buffer_percent 1
set eco_keep_placement 1
set eco_input $build_dir/5_4_opens.odb
set eco_spef_stem $build_dir/5_4_opens
set eco_output $build_dir/5_5_eco.odb
set eco_setup_args {-sequence sizeup}
