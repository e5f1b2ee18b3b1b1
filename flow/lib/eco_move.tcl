# CELL MOVES ON DETOURING PATHS
# A setup path can run from its launching register to a logic cell far off the line to its next
# logic cell and back: on R28's revision the worst path ran from lane 6's output stage (x = 1,494 um)
# west to lane 2's operand select gate at x = 717 um and back east to lane 2's operand register at
# x = 1,981 um, with 2.07 ns in eleven repeaters. Sizing cannot take that wire away; moving the
# turning cell onto the line between its neighbours on the path, and taking out the single-load
# repeaters on both sides of it, can.
#
# For each setup path below the margin, the logic cells (every cell but a buffer) are taken in
# order with the launching and capturing registers as fixed ends. The cell whose neighbours on the
# path are closest together against its own distance to them (the largest detour
# d(A,M) + d(M,B) - d(A,B)) is moved to the nearest point of the box spanned by A and B, if the
# detour exceeds eco_move_min_detour. The move lengthens the cell's other wires: every other input
# and every other load of its output must have setup slack above eco_move_cost_per_um times the
# distance moved, plus the margin, or the move is shortened to what that slack allows. A register,
# a macro, a clock cell and a FIRM or LOCKED cell never move. The single-load repeaters between
# A and M and between M and B are removed, and every net that the moves touch is estimated again
# from the placement (its extracted parasitics no longer hold). The repair that follows buffers
# and sizes those nets, and the touched nets are routed again with the rest of the round.

proc eco_dist {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc eco_clamp {value a b} {
    expr {min(max($value, min($a, $b)), max($a, $b))}
}

# Centre of a cell in um.
proc eco_centre {dbinst} {
    set box [$dbinst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc eco_is_repeater {dbinst} {
    string match sg13g2_buf_* [[$dbinst getMaster] getName]
}

# The cells of a path in order, one entry per cell: {sta_inst dbInst input_pin output_pin}, where
# the pins are the STA pins through which the path enters and leaves the cell.
proc eco_path_cells {path} {
    set cells {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set inst [get_cells -quiet -of_objects $pin]
        if {[llength $inst] != 1} continue
        set name [get_full_name $inst]
        if {[llength $cells] && [get_full_name [lindex $cells end 0]] eq $name} {
            lset cells end 3 $pin
        } else {
            lappend cells [list $inst [sta::sta_to_db_inst $inst] $pin $pin]
        }
    }
    return $cells
}

# The side pins of a cell on a path: its inputs other than the path's and the loads of its output
# other than the path's next pin, each as {slack_ns point_um}, where the point is the other end of
# that pin's wire (the driver of the input's net, or the load) or "" where it is a port.
proc eco_side_pins {inst path_in path_out next_in} {
    set sides {}
    foreach pin [get_pins -of_objects $inst -filter "direction==input"] {
        if {[get_full_name $pin] eq [get_full_name $path_in]} continue
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] != 1} continue
        set point ""
        set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {[llength $driver] == 1} {
            set point [eco_centre [sta::sta_to_db_inst [get_cells -of_objects $driver]]]
        }
        lappend sides [list [get_property $pin slack_max] $point]
    }
    set net [get_nets -quiet -of_objects $path_out]
    if {[llength $net] == 1} {
        if {[llength [get_ports -quiet -of_objects $net]]} {
            lappend sides [list [get_property $path_out slack_max] ""]
        }
        foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
            if {[get_full_name $pin] eq [get_full_name $next_in]} continue
            lappend sides [list [get_property $pin slack_max] [eco_centre [sta::sta_to_db_inst [get_cells -of_objects $pin]]]]
        }
    }
    return $sides
}

# Whether a move of the cell at point m by (dx, dy) keeps every side pin above the margin.
proc eco_side_ok {sides m dx dy margin cost_per_um} {
    set moved [list [expr {[lindex $m 0] + $dx}] [expr {[lindex $m 1] + $dy}]]
    foreach side $sides {
        lassign $side slack point
        if {$point eq ""} {
            set longer [expr {abs($dx) + abs($dy)}]
        } else {
            set longer [expr {[eco_dist $point $moved] - [eco_dist $point $m]}]
        }
        if {$slack - $cost_per_um * max($longer, 0.0) < $margin} {
            return 0
        }
    }
    return 1
}

# One pass over the paths below the margin. Returns the names of the cells moved.
proc eco_move_pass {margin min_detour cost_per_um moved_names} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set moves {}
    set repeaters [dict create]
    set nets [dict create]
    # The paths are read whole first: a slack query below updates the timing, which frees them.
    set path_list {}
    foreach path [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 -slack_max $margin] {
        lappend path_list [list [get_property $path slack] [eco_path_cells $path]]
    }
    foreach entry $path_list {
        lassign $entry slack cells
        # logic cells: index into cells of every cell but a repeater
        set logic {}
        for {set i 0} {$i < [llength $cells]} {incr i} {
            if {$i == 0 || $i == [llength $cells] - 1 || ![eco_is_repeater [lindex $cells $i 1]]} {
                lappend logic $i
            }
        }
        # Groups of up to three neighbouring logic cells: a select gate and the gate after it
        # can stand together far off the line, each with no detour of its own.
        set best {}
        set best_detour 0.0
        for {set k1 1} {$k1 < [llength $logic] - 1} {incr k1} {
            for {set k2 $k1} {$k2 < [llength $logic] - 1 && $k2 < $k1 + 3} {incr k2} {
                set group [lrange $logic $k1 $k2]
                set movable 1
                foreach i $group {
                    set dm [lindex $cells $i 1]
                    if {[$dm getPlacementStatus] ne "PLACED" || [[$dm getMaster] isBlock]
                            || [[$dm getMaster] isSequential] || [$dm getName] in $moved_names} {
                        set movable 0
                    }
                }
                if {!$movable} break
                set ia [lindex $logic [expr {$k1 - 1}]]
                set ib [lindex $logic [expr {$k2 + 1}]]
                set points [list [eco_centre [lindex $cells $ia 1]]]
                foreach i $group {
                    lappend points [eco_centre [lindex $cells $i 1]]
                }
                lappend points [eco_centre [lindex $cells $ib 1]]
                set length 0.0
                for {set j 1} {$j < [llength $points]} {incr j} {
                    set length [expr {$length + [eco_dist [lindex $points [expr {$j - 1}]] [lindex $points $j]]}]
                }
                set detour [expr {$length - [eco_dist [lindex $points 0] [lindex $points end]]}]
                # a larger group must gain a tenth more to be taken
                if {$detour > 1.1 * $best_detour} {
                    set best_detour $detour
                    set best [list $ia $ib $group [lindex $points 0] [lrange $points 1 end-1] [lindex $points end]]
                }
            }
        }
        if {$best_detour < $min_detour} continue
        lassign $best ia ib group a group_points b
        set cx 0.0
        set cy 0.0
        foreach point $group_points {
            set cx [expr {$cx + [lindex $point 0] / [llength $group_points]}]
            set cy [expr {$cy + [lindex $point 1] / [llength $group_points]}]
        }
        set m [list $cx $cy]
        set target [list [eco_clamp $cx [lindex $a 0] [lindex $b 0]] [eco_clamp $cy [lindex $a 1] [lindex $b 1]]]
        set names [lmap i $group { [lindex $cells $i 1] getName }]
        set full_dx [expr {[lindex $target 0] - $cx}]
        set full_dy [expr {[lindex $target 1] - $cy}]
        if {abs($full_dx) + abs($full_dy) < $min_detour / 4.0} {
            puts [format "eco move: %s kept (path slack %.3f ns, detour %.0f um inside the box of its neighbours)" \
                $names $slack $best_detour]
            continue
        }
        set group_sides {}
        foreach i $group point $group_points {
            lassign [lindex $cells $i] inst dm path_in path_out
            set next_in [lindex $cells [expr {$i + 1}] 2]
            lappend group_sides [list $point [eco_side_pins $inst $path_in $path_out $next_in]]
        }
        # the largest share of the way to the target that every side pin allows
        set share 0.0
        foreach f {1.0 0.75 0.5 0.25} {
            set ok 1
            foreach entry $group_sides {
                lassign $entry point sides
                if {![eco_side_ok $sides $point [expr {$f * $full_dx}] [expr {$f * $full_dy}] $margin $cost_per_um]} {
                    set ok 0
                    break
                }
            }
            if {$ok} {
                set share $f
                break
            }
        }
        if {$share == 0.0} {
            puts [format "eco move: %s kept (path slack %.3f ns, detour %.0f um, side pins too close to the margin)" \
                $names $slack $best_detour]
            continue
        }
        set target [list [expr {$cx + $share * $full_dx}] [expr {$cy + $share * $full_dy}]]
        set dx [expr {[lindex $target 0] - $cx}]
        set dy [expr {[lindex $target 1] - $cy}]
        foreach i $group point $group_points {
            set dm [lindex $cells $i 1]
            lappend moved_names [$dm getName]
            lappend moves [list $dm [list [expr {[lindex $point 0] + $dx}] [expr {[lindex $point 1] + $dy}]]]
            foreach pin [get_pins -of_objects [lindex $cells $i 0]] {
                set net [get_nets -quiet -of_objects $pin]
                if {[llength $net] == 1} { dict set nets [get_full_name $net] 1 }
            }
        }
        puts [format "eco move: %s by (%.1f, %.1f) um to (%.1f, %.1f), %.0f%% of the way, path slack %.3f ns, detour %.0f um" \
            $names $dx $dy {*}$target [expr {100 * $share}] $slack $best_detour]
        # single-load repeaters between A and M and between M and B
        for {set i [expr {$ia + 1}]} {$i < $ib} {incr i} {
            lassign [lindex $cells $i] rinst rdb rin rout
            if {$i in $group || ![eco_is_repeater $rdb] || [$rdb getPlacementStatus] ne "PLACED"} continue
            set out_net [get_nets -quiet -of_objects $rout]
            if {[llength $out_net] != 1} continue
            if {[llength [get_pins -quiet -of_objects $out_net -filter "direction==input"]] != 1} continue
            if {[llength [get_ports -quiet -of_objects $out_net]]} continue
            dict set repeaters [$rdb getName] $rinst
        }
    }
    # Repeaters first: their input nets take their loads.
    set removed 0
    set rlist {}
    foreach name [dict keys $repeaters] {
        set rinst [dict get $repeaters $name]
        foreach pin [get_pins -of_objects $rinst] {
            set net [get_nets -quiet -of_objects $pin]
            if {[llength $net] == 1} { dict set nets [get_full_name $net] 1 }
        }
        lappend rlist $rinst
    }
    if {[llength $rlist]} {
        remove_buffers {*}$rlist
        set removed [llength $rlist]
    }
    set site [[lindex [[ord::get_db_block] getRows] 0] getSite]
    set site_w [$site getWidth]
    set row_h [$site getHeight]
    foreach move $moves {
        lassign $move dm target
        set master [$dm getMaster]
        set x [expr {round(([lindex $target 0] * $dbu - [$master getWidth] / 2.0) / $site_w) * $site_w}]
        set y [expr {round(([lindex $target 1] * $dbu - [$master getHeight] / 2.0) / $row_h) * $row_h}]
        $dm setLocation $x $y
    }
    set estimated 0
    foreach name [dict keys $nets] {
        set net [get_nets -quiet $name]
        if {[llength $net] == 1} {
            est::estimate_parasitic_net $net
            incr estimated
        }
    }
    sta::delays_invalid
    puts "eco move pass: [llength $moves] cells moved, $removed repeaters removed, $estimated nets estimated again"
    return $moved_names
}

# Up to eco_move_passes passes; each works on the timing that the one before left.
proc eco_move_cells {margin min_detour cost_per_um passes} {
    set moved {}
    for {set pass 0} {$pass < $passes} {incr pass} {
        set count [llength $moved]
        set moved [eco_move_pass $margin $min_detour $cost_per_um $moved]
        puts [format "eco move pass %d: setup %.3f ns, tns %.3f ns" [expr {$pass + 1}] \
            [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
        if {[llength $moved] == $count} break
    }
    return $moved
}
