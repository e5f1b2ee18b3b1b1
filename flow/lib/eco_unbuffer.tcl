# BUFFER CHAINS ON FAILING PATHS
# A base round's buffering can leave a chain of small buffers, each driving the next and nothing
# else, on a path that the faster revision makes critical. In R32's revision the worst path
# (gen_lane[6].ctl_out_shift[2] to gen_lane[2].u_lane.b_q[15], -0.138 ns at 8.0 ns) ran through
# four sg13g2_buf_1 and one sg13g2_buf_2 in a row, made by the base's second round, which took
# 0.55 ns on nets of 5 to 9 fF. The installed repair's own buffer removal cannot be used: on the
# same database repair_timing's UnbufferMove stopped with a segmentation fault in
# Resizer::stitchTrees, called from estimateSlewsAfterBufferRemoval.
#
# A link of such a chain is a buffer of a size in eco_unbuffer_sizes whose input net drives it
# alone and whose output net drives one cell pin. Taking it out joins two single-load nets and
# changes no logic. Each link on a path below the setup margin, worst path first, is taken out
# and kept when the path's endpoint gains setup slack, the block's worst setup slack does not fall,
# and the block's worst hold slack stays at or above the hold margin (or where it was, if below).
# Otherwise the buffer is put back with its name, master, place and loads.
#
# It runs outside the incremental global route: inside it, the next removal after the first on
# R32's revision stopped with GRT-0703 (no segment of the stored route reaches the pin). The nets
# that it changed are listed in eco_unbuffer_nets, for the caller to route globally again.
if {![info exists ::eco_unbuffer_nets]} {
    set ::eco_unbuffer_nets {}
}
source flow/lib/eco_move.tcl ;# eco_centre and eco_dist

proc eco_chain_link {inst sizes} {
    if {[get_property $inst ref_name] ni $sizes} {
        return 0
    }
    set in_pins [get_pins -of_objects $inst -filter "direction==input"]
    set out_pins [get_pins -of_objects $inst -filter "direction==output"]
    if {[llength $in_pins] != 1 || [llength $out_pins] != 1} {
        return 0
    }
    set in_net [get_nets -quiet -of_objects $in_pins]
    set out_net [get_nets -quiet -of_objects $out_pins]
    if {[llength $in_net] != 1 || [llength $out_net] != 1} {
        return 0
    }
    foreach net [list $in_net $out_net] {
        set dbnet [[ord::get_db_block] findNet [get_full_name $net]]
        if {$dbnet eq "NULL" || [$dbnet getSigType] ne "SIGNAL" || [llength [$dbnet getBTerms]]} {
            return 0
        }
    }
    if {[llength [get_pins -of_objects $in_net -filter "direction==input"]] != 1} {
        return 0
    }
    if {[llength [get_pins -of_objects $out_net -filter "direction==input"]] != 1} {
        return 0
    }
    return 1
}

proc eco_worst_setup {} { sta::time_sta_ui [sta::worst_slack_cmd max] }
proc eco_worst_hold {} { sta::time_sta_ui [sta::worst_slack_cmd min] }

proc eco_remove_buffer_chains {margin hold_margin sizes} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set removed {}
    set restored 0
    puts [format "buffer chains: setup %.3f ns, hold %.3f ns before" [eco_worst_setup] [eco_worst_hold]]
    set endpoints {}
    foreach path [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 -slack_max $margin] {
        lappend endpoints [get_full_name [get_property $path endpoint]]
    }
    foreach endpoint $endpoints {
        set path [find_timing_paths -path_delay max -to [get_pins $endpoint] -endpoint_path_count 1]
        if {![llength $path] || [get_property $path slack] >= $margin} continue
        set links {}
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} continue
            set inst [get_cells -quiet -of_objects $pin]
            if {[llength $inst] == 1 && [eco_chain_link $inst $sizes]} {
                lappend links [get_full_name $inst]
            }
        }
        foreach name $links {
            set inst [get_cells -quiet $name]
            if {![llength $inst] || ![eco_chain_link $inst $sizes]} continue
            set endpoint_before [get_property [get_pins $endpoint] slack_max]
            set setup_before [eco_worst_setup]
            set hold_before [eco_worst_hold]
            set dbinst [$block findInst $name]
            set master [[$dbinst getMaster] getName]
            lassign [$dbinst getLocation] x y
            set in_net [get_full_name [get_nets -of_objects [get_pins -of_objects $inst -filter "direction==input"]]]
            set loads [lmap p [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $inst -filter "direction==output"]] \
                -filter "direction==input"] { get_full_name $p }]
            remove_buffers [list $inst]
            set endpoint_after [get_property [get_pins $endpoint] slack_max]
            set setup_after [eco_worst_setup]
            set hold_after [eco_worst_hold]
            lappend ::eco_unbuffer_nets [get_full_name [get_nets -of_objects [get_pins [lindex $loads 0]]]]
            if {$endpoint_after > $endpoint_before && $setup_after >= $setup_before
                    && $hold_after >= min($hold_margin, $hold_before)} {
                lappend removed $name
                puts [format "buffer chain: %s (%s) taken out, endpoint %s %.3f -> %.3f ns, hold %.3f ns" \
                    $name $master $endpoint $endpoint_before $endpoint_after $hold_after]
            } else {
                # The loads are on the joined net now; the buffer goes back in front of them.
                set net [get_nets -of_objects [get_pins [lindex $loads 0]]]
                insert_buffer -buffer_cell [lindex [get_lib_cells */$master] 0] -net $net -load_pins [get_pins $loads] \
                    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $name
                lappend ::eco_unbuffer_nets [get_full_name [get_nets -of_objects [get_pins [lindex $loads 0]]]]
                incr restored
                puts [format "buffer chain: %s kept, endpoint %.3f -> %.3f ns, setup %.3f -> %.3f ns, hold %.3f -> %.3f ns" \
                    $name $endpoint_before $endpoint_after $setup_before $setup_after $hold_before $hold_after]
            }
        }
    }
    puts [format "buffer chains: %d buffers taken out, %d put back; setup %.3f ns, hold %.3f ns" \
        [llength $removed] $restored [eco_worst_setup] [eco_worst_hold]]
    return $removed
}

# WEAK DRIVERS FAR FROM THEIR REPEATER
# A logic cell of the smallest size that drives one repeater across a long wire gives that wire a
# slow edge, and the repeater a slow input. In R32's revision, after the chains above were taken
# out, the worst path still ran through lane 2's operand select gate _71023_ (sg13g2_nand4_1, no
# larger size in the kit), 116 um from its load wire8892 (sg13g2_buf_8): 0.60 ns at 0.66 ns of
# slew, and 0.37 ns in the repeater. On each path below the setup margin, a logic cell whose output
# slew at the slow corner exceeds eco_pull_min_slew and whose output drives one repeater of a size
# in eco_pull_sizes farther than eco_pull_min_um is given that repeater at its side: the repeater
# moves to eco_pull_to_um from the driver on the line between them, and then drives the longer
# wire itself. A move is kept when the path's endpoint gains setup slack, the block's worst setup
# slack does not fall, and the block's worst hold slack stays at or above the hold margin (or where
# it was, if below); otherwise the repeater goes back. The moved nets are estimated again from
# the placement, and the repeaters are returned for the round's routing as moved cells.

proc eco_estimate_cell_nets {dbinst} {
    foreach iterm [$dbinst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set stanet [get_nets -quiet [$net getName]]
        if {[llength $stanet] == 1} {
            est::estimate_parasitic_net $stanet
        }
    }
    sta::delays_invalid
}

proc eco_pull_repeaters {margin hold_margin sizes min_slew min_um to_um} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set site [[lindex [$block getRows] 0] getSite]
    set site_w [$site getWidth]
    set row_h [$site getHeight]
    set moved {}
    set endpoints {}
    foreach path [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 -slack_max $margin] {
        lappend endpoints [get_full_name [get_property $path endpoint]]
    }
    foreach endpoint $endpoints {
        set path [find_timing_paths -path_delay max -to [get_pins $endpoint] -endpoint_path_count 1]
        if {![llength $path] || [get_property $path slack] >= $margin} continue
        set pairs {}
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} continue
            set driver [get_cells -quiet -of_objects $pin]
            if {[llength $driver] != 1} continue
            set dbdriver [sta::sta_to_db_inst $driver]
            if {[string match sg13g2_buf_* [[$dbdriver getMaster] getName]] || [[$dbdriver getMaster] isBlock]} continue
            if {[get_property $pin slew_max] <= $min_slew} continue
            set net [get_nets -quiet -of_objects $pin]
            if {[llength $net] != 1} continue
            set loads [get_pins -of_objects $net -filter "direction==input"]
            if {[llength $loads] != 1} continue
            set repeater [sta::sta_to_db_inst [get_cells -of_objects $loads]]
            if {[[$repeater getMaster] getName] ni $sizes || [$repeater getPlacementStatus] ne "PLACED"} continue
            if {[lsearch -exact $moved [$repeater getName]] >= 0} continue
            lappend pairs [list $dbdriver $repeater]
        }
        foreach pair $pairs {
            lassign $pair dbdriver repeater
            set from [eco_centre $dbdriver]
            set at [eco_centre $repeater]
            set distance [eco_dist $from $at]
            if {$distance <= $min_um} continue
            set endpoint_before [get_property [get_pins $endpoint] slack_max]
            set setup_before [eco_worst_setup]
            set hold_before [eco_worst_hold]
            lassign [$repeater getLocation] x0 y0
            set share [expr {$to_um / $distance}]
            set tx [expr {[lindex $from 0] + ([lindex $at 0] - [lindex $from 0]) * $share}]
            set ty [expr {[lindex $from 1] + ([lindex $at 1] - [lindex $from 1]) * $share}]
            set master [$repeater getMaster]
            set x [expr {round(($tx * $dbu - [$master getWidth] / 2.0) / $site_w) * $site_w}]
            set y [expr {round(($ty * $dbu - [$master getHeight] / 2.0) / $row_h) * $row_h}]
            $repeater setLocation $x $y
            eco_estimate_cell_nets $repeater
            set endpoint_after [get_property [get_pins $endpoint] slack_max]
            set setup_after [eco_worst_setup]
            set hold_after [eco_worst_hold]
            if {$endpoint_after > $endpoint_before && $setup_after >= $setup_before
                    && $hold_after >= min($hold_margin, $hold_before)} {
                lappend moved [$repeater getName]
                puts [format "weak driver: %s (%s) -> %s moved %.1f um to its driver, endpoint %s %.3f -> %.3f ns, hold %.3f ns" \
                    [$dbdriver getName] [[$dbdriver getMaster] getName] [$repeater getName] \
                    [expr {$distance - $to_um}] $endpoint $endpoint_before $endpoint_after $hold_after]
            } else {
                $repeater setLocation $x0 $y0
                eco_estimate_cell_nets $repeater
                puts [format "weak driver: %s -> %s kept in place, endpoint %.3f -> %.3f ns, setup %.3f -> %.3f ns, hold %.3f -> %.3f ns" \
                    [$dbdriver getName] [$repeater getName] $endpoint_before $endpoint_after $setup_before $setup_after \
                    $hold_before $hold_after]
            }
        }
    }
    puts [format "weak drivers: %d repeaters moved; setup %.3f ns, hold %.3f ns" [llength $moved] [eco_worst_setup] [eco_worst_hold]]
    return $moved
}
