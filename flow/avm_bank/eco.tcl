# ROUTED REPAIR
# The base revision repairs its last misses on the routed database, before fill.
set eco_output $build_dir/5_2_eco.odb
set eco_max_buffer_percent 4 ;# of all cells, the share that the 8.0 ns revision may add or move
# Touched nets above which the routed repair routes the block anew. A side trial on R24's routes
# routed 1,494 nets incrementally with 102 violations left at 70% of the first pass, where R24's
# full route of 6,860 changed nets took 8,002 s.
set eco_incremental_nets 1500
if {[info exists ::env(CLK_PERIOD)]} {
    # 125 MHz REVISION
    # It starts from the base's final database and its extracted routes, and repairs edges, loads,
    # setup and hold, within the share of cells that the revision may add or move.
    set clk_period $::env(CLK_PERIOD)
    set eco_setup_margin 0.05
    # electrical repair too: the base's sign-off S10 left one macro output at 66.6 fF for 64
    set eco_electrical 1
    set eco_hold_buffer_percent 1
    set eco_keep_placement 1 ;# the revision's changed cells count the moved ones
    if {[info exists ::env(ECO_ROUND)] && $::env(ECO_ROUND) == 2} {
        # Second revision round: sizing alone on the first round's extracted routes after its open
        # nets are routed, as in the base's third round. A trial of the first round by sizing
        # alone on R27's database read -0.006 ns by estimate and -0.200 ns extracted.
        set eco_input $build_dir/5_4_opens.odb
        set eco_spef_stem $build_dir/5_4_opens
        set eco_output $build_dir/5_5_eco.odb
        set eco_setup_args {-sequence sizeup}
    } else {
        set eco_input $::env(ECO_INPUT)
        set eco_spef_stem $::env(ECO_SPEF_STEM)
        set eco_setup_args [list -max_buffer_percent 3]
        # The base's final database carries global routes that miss pins of cells that its rounds
        # moved; on R27's, the revision's buffering stopped with RSZ-0074 (flow/lib/eco.tcl).
        set eco_route_path_nets 1
    }
} elseif {[info exists ::env(ECO_ROUND)] && $::env(ECO_ROUND) == 3} {
    # THIRD ROUND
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
} elseif {[info exists ::env(ECO_ROUND)] && $::env(ECO_ROUND) == 2} {
    # SECOND ROUND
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
} else {
    set eco_input $build_dir/5_route.odb
    set eco_spef_stem $build_dir/5_route
    set eco_setup_margin {} ;# the base flow's setup margin
    set eco_electrical 1
    set eco_setup_args {}
    set eco_hold_buffer_percent $eco_max_buffer_percent
    set eco_keep_placement 0
}
