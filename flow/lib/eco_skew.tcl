# USEFUL SKEW BY LEAF RESIZING
# A register whose setup path misses can take its clock later, if the paths that it launches and
# the hold of what it captures leave room. The clock tree's structure is frozen in an ECO, so no
# clock buffer is added or removed: the leaf buffer that clocks the capturing register is only made
# smaller, which delays every register on that leaf by a few tens of picoseconds.
#
# For each leaf buffer that clocks an endpoint below the setup margin, worst first, each smaller
# size in eco_skew_sizes is tried. A size is kept when, over the registers of that leaf, the worst
# of the setup slack at their inputs and at their outputs rises, every hold slack at their inputs
# stays at or above the hold margin, the block's worst hold slack does not fall below it, and the
# clock slew at the leaf's registers stays within eco_skew_max_slew at the slow corner.
# Otherwise the leaf keeps its size. R28's extracted timing, probed one leaf at a time, gave the
# worst endpoint's leaf (gen_lane[2].u_lane.b_q[15], -0.037 ns) +0.037 ns at sg13g2_buf_4 with
# the leaf's launch paths at +0.25 ns and its hold at +0.15 ns.

proc eco_leaf_of {pin} {
    set inst [get_cells -of_objects $pin]
    foreach clock_pin [get_pins -of_objects $inst -filter "direction==input"] {
        if {![get_property $clock_pin is_clock]} continue
        set net [get_nets -quiet -of_objects $clock_pin]
        if {[llength $net] != 1} continue
        set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {[llength $driver] != 1} continue
        set buffer [get_cells -of_objects $driver]
        if {[string match sg13g2_buf_* [get_property $buffer ref_name]]} {
            return $buffer
        }
    }
    return ""
}

# {capture launch hold slew}: worst setup slack at the data inputs and at the outputs of the
# leaf's registers, their worst hold slack, and the worst slew at their clock pins, in ns.
proc eco_leaf_slacks {buffer} {
    set net [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction==output"]]
    set capture 1e9
    set launch 1e9
    set hold 1e9
    set slew 0.0
    foreach clock_pin [get_pins -of_objects $net -filter "direction==input"] {
        set slew [expr {max($slew, [get_property $clock_pin slew_max])}]
        set register [get_cells -of_objects $clock_pin]
        foreach pin [get_pins -of_objects $register -filter "direction==input"] {
            if {[get_property $pin is_clock]} continue
            set capture [expr {min($capture, [get_property $pin slack_max])}]
            set hold [expr {min($hold, [get_property $pin slack_min])}]
        }
        foreach pin [get_pins -of_objects $register -filter "direction==output"] {
            set launch [expr {min($launch, [get_property $pin slack_max])}]
        }
    }
    list $capture $launch $hold $slew
}

proc eco_useful_skew {margin hold_margin sizes max_slew} {
    set leaves {}
    set seen [dict create]
    foreach path [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 -slack_max $margin] {
        lappend leaves [get_full_name [get_property $path endpoint]]
    }
    set buffers {}
    foreach name $leaves {
        set buffer [eco_leaf_of [get_pins $name]]
        if {$buffer eq "" || [dict exists $seen [get_full_name $buffer]]} continue
        dict set seen [get_full_name $buffer] 1
        lappend buffers $buffer
    }
    set resized 0
    foreach buffer $buffers {
        set name [get_full_name $buffer]
        set original [get_property $buffer ref_name]
        set original_width [[[ord::get_db] findMaster $original] getWidth]
        lassign [eco_leaf_slacks $buffer] capture launch hold slew
        set best_master $original
        set best_score [expr {min($capture, $launch)}]
        set start_score $best_score
        foreach size $sizes {
            set master [[ord::get_db] findMaster $size]
            if {$master eq "NULL" || [$master getWidth] >= $original_width} continue
            replace_cell $buffer $size
            lassign [eco_leaf_slacks $buffer] capture launch hold slew
            set score [expr {min($capture, $launch)}]
            if {$hold >= $hold_margin && $slew <= $max_slew && [sta::time_sta_ui [sta::worst_slack_cmd min]] >= $hold_margin
                    && $score > $best_score + 0.001} {
                set best_master $size
                set best_score $score
            }
        }
        replace_cell $buffer $best_master
        if {$best_master ne $original} {
            incr resized
            puts [format "useful skew: %s %s -> %s, leaf setup %.3f -> %.3f ns" $name $original $best_master \
                $start_score $best_score]
        }
    }
    puts [format "useful skew: %d of %d leaf buffers resized; setup %.3f ns, tns %.3f ns, hold %.3f ns" \
        $resized [llength $buffers] [sta::time_sta_ui [sta::worst_slack_cmd max]] \
        [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    return $resized
}
