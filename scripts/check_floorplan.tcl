set block_name [expr {[info exists ::env(BLOCK)] ? $::env(BLOCK) : "avm_bank"}]
source flow/$block_name/setup.tcl
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/3_1_global_place.odb"}]
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_db $database
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set passed 0
set failed 0

proc verdict {ok name detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts "PASS $name: $detail"
    } else {
        incr failed
        puts "FAIL $name: $detail"
    }
}

proc microns {value} {
    global dbu
    return [expr {$value / $dbu}]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box_list {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# OUTLINE
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set aspect [expr {$die_width / $die_height}]
verdict [expr {abs($aspect / $die_aspect - 1) <= 0.02}] die_aspect \
    [format "%.1f x %.1f um, %.3f against %.2f" $die_width $die_height $aspect $die_aspect]
if {[info exists die_outline]} {
    lassign $die_outline outline_width outline_height
    verdict [expr {abs($die_width - $outline_width) < 0.005 && abs($die_height - $outline_height) < 0.005}] die_outline \
        [format "%.2f x %.2f um against %.2f x %.2f" $die_width $die_height $outline_width $outline_height]
}
set margins [list [microns [expr {[$core xMin] - [$die xMin]}]] [microns [expr {[$core yMin] - [$die yMin]}]] \
    [microns [expr {[$die xMax] - [$core xMax]}]] [microns [expr {[$die yMax] - [$core yMax]}]]]
set margin_ok 1
foreach margin $margins {
    if {$margin < $core_margin || $margin > $core_margin + 3.78} {
        set margin_ok 0
    }
}
verdict $margin_ok core_margin "[lmap margin $margins { format %.2f $margin }] um"

# UTILIZATION AT THE FLOORPLAN
# The synthesized netlist gives the cells that the die was sized for.
set masters [dict create]
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        dict set masters [$master getName] [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
set netlist [open $build_dir/1_synth.v]
set synthesized_area 0.0
set unknown 0
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*([A-Za-z]\w*)\s+\S+\s*\($} $line -> cell] && $cell ne "module"} {
        if {[dict exists $masters $cell]} {
            set synthesized_area [expr {$synthesized_area + [dict get $masters $cell]}]
        } else {
            incr unknown
        }
    }
}
close $netlist
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {$synthesized_area / $core_area}]
# A fixed outline takes the place of the utilization target, which then only sized that outline.
if {[info exists die_outline]} {
    verdict [expr {$unknown == 0}] floorplan_cells "$unknown unknown cells"
    puts [format "INFO utilization at the floorplan: %.1f %% of %.0f um2 (the outline was fixed at %.0f %%)" \
        [expr {100 * $utilization}] $core_area [expr {100 * $target_utilization}]]
} else {
    verdict [expr {$unknown == 0 && abs($utilization - $target_utilization) <= 0.01}] floorplan_utilization \
        [format "%.1f %% of %.0f um2 against %.0f %% (%d unknown cells)" [expr {100 * $utilization}] $core_area \
            [expr {100 * $target_utilization}] $unknown]
}
set placed_area 0.0
foreach inst [$block getInsts] {
    set placed_area [expr {$placed_area + [dict get $masters [[$inst getMaster] getName]]}]
}
puts [format "INFO utilization of the checked database: %.1f %%" [expr {100 * $placed_area / $core_area}]]

# MACRO WALL
proc find_macro {wrapper} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp "^${wrapper}\[./\]u_macro\$" [$inst getName]]} {
            return $inst
        }
    }
    return NULL
}

proc pin_side {inst} {
    set box [$inst getBBox]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {SIGNAL CLOCK}} continue
        set pin [$iterm getBBox]
        set sum_x [expr {$sum_x + ([$pin xMin] + [$pin xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$pin yMin] + [$pin yMax]) / 2.0}]
        incr count
    }
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    set distance [dict create west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
        south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
    return [lindex [lsort -real -stride 2 -index 1 $distance] 0]
}

set pairs {
    {u_coef u_sine}
    {u_state_0 u_state_1}
    {u_state_2 u_state_3}
    {u_state_4 u_state_5}
    {u_vin_alpha u_vin_beta}
    {u_inj_alpha u_inj_beta}
}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
verdict [expr {[llength $macros] == 12}] macro_count "[llength $macros] macros"

foreach master_name $macro_masters {
    set master [[ord::get_db] findMaster $master_name]
    set low 0
    set total 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                incr total
                if {[$box yMin] == 0} {
                    incr low
                }
            }
        }
    }
    verdict [expr {$total > 0 && $low == $total}] lef_pin_edge "$master_name: $low of $total signal pin shapes on the bottom edge"
}

set previous_east ""
foreach pair $pairs {
    lassign $pair west_wrapper east_wrapper
    set west [find_macro $west_wrapper]
    set east [find_macro $east_wrapper]
    if {$west eq "NULL" || $east eq "NULL"} {
        verdict 0 macro_pair "$pair not found"
        continue
    }
    foreach inst [list $west $east] side {east west} {
        set box [$inst getBBox]
        verdict [expr {[$box yMax] == [$core yMax]}] macro_north \
            [format "%s top at %.3f, core top at %.3f" [$inst getName] [microns [$box yMax]] [microns [$core yMax]]]
        verdict [expr {[pin_side $inst] eq $side}] macro_pins_face_channel \
            "[$inst getName] [$inst getOrient] pins face [pin_side $inst], channel to the $side"
        set on_grid [expr {[$box xMin] % 5 == 0 && [$box yMin] % 5 == 0}]
        set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin]}]
        verdict [expr {$on_grid && $inside && [$inst getPlacementStatus] in {FIRM LOCKED COVER}}] macro_legal \
            "[$inst getName] [$inst getPlacementStatus], inside the core $inside, on the grid $on_grid"
        set halo [$inst getHalo]
        set halo_sizes [expr {$halo eq "NULL" ? {0 0 0 0} : [lmap value [box_list $halo] { microns $value }]}]
        set halo_ok 1
        foreach value $halo_sizes {
            if {$value < $macro_halo} {
                set halo_ok 0
            }
        }
        verdict $halo_ok macro_halo "[$inst getName] halo $halo_sizes um"
    }
    set channel [microns [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    if {[info exists wide_channel_pairs] && [lsearch -exact $wide_channel_pairs $west_wrapper] >= 0} {
        verdict [expr {$channel >= $pair_channel - 0.01}] pin_channel [format "%s: %.2f um, widened" $pair $channel]
    } else {
        verdict [expr {abs($channel - $pair_channel) < 0.01}] pin_channel [format "%s: %.2f um" $pair $channel]
    }
    if {$previous_east ne ""} {
        set gap [microns [expr {[[$west getBBox] xMin] - [[$previous_east getBBox] xMax]}]]
        verdict [expr {abs($gap - $pair_gap) < 0.01}] pair_gap [format "%s to %s: %.2f um" \
            [$previous_east getName] [$west getName] $gap]
    }
    set previous_east $east
}

# PINS AND GLOBAL-ROUTE CELLS
# A macro pin that straddles a cell boundary across its pin edge is taken into the cell inside the
# macro, which has no routing capacity.
set cell [expr {round($route_cell_size * $dbu)}]
foreach inst $macros {
    set straddling 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {SIGNAL CLOCK} || [$iterm getNet] eq "NULL"} continue
        set box [$iterm getBBox]
        if {[$box xMin] / $cell != [$box xMax] / $cell && [$box xMax] % $cell != 0} {
            incr straddling
        }
    }
    verdict [expr {$straddling == 0}] macro_pins_off_cell_boundary \
        "[$inst getName]: $straddling signal pins across a boundary of the $route_cell_size um cells"
}

# KEEP-OUTS
# No row may lie under a macro or its halo, no row segment may be narrower than the flow's minimum,
# and every channel must be under a placement blockage.
set halo_boxes {}
foreach inst $macros {
    set box [$inst getBBox]
    set halo [expr {round($macro_halo * $dbu)}]
    lappend halo_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set bad_rows 0
set short_rows 0
foreach row [$block getRows] {
    set row_box [box_list [$row getBBox]]
    foreach halo_box $halo_boxes {
        if {[overlaps $row_box $halo_box]} {
            incr bad_rows
        }
    }
    if {[microns [expr {[lindex $row_box 2] - [lindex $row_box 0]}]] < $min_row_height} {
        incr short_rows
    }
}
verdict [expr {$bad_rows == 0}] rows_outside_halos "$bad_rows rows under a macro halo"
verdict [expr {$short_rows == 0}] short_rows "$short_rows row segments under $min_row_height um"
# Cells are counted by their centre, because a database from global placement is not legalized yet.
set cells_in_halo {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach halo_box $halo_boxes {
        if {[overlaps [list $x $y [expr {$x + 1}] [expr {$y + 1}]] $halo_box]} {
            lappend cells_in_halo "[$inst getName]@[microns $x],[microns $y]"
            break
        }
    }
}
verdict [expr {[llength $cells_in_halo] == 0}] cells_outside_halos \
    "[llength $cells_in_halo] cells inside a macro halo [lrange $cells_in_halo 0 3]"
# Flops on a macro pin's net, also behind repair buffers on it.
proc macro_pin_registers {net} {
    set found {}
    set nets [list $net]
    set seen [dict create]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        if {[dict exists $seen [$current getName]]} continue
        dict set seen [$current getName] 1
        foreach iterm [$current getITerms] {
            set cell [$iterm getInst]
            set master [[$cell getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match {sg13g2_*df*} $master] && $pin in {D Q}} {
                lappend found $cell
            } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
                lappend nets [[$cell findITerm [expr {$pin eq "A" ? "X" : "A"}]] getNet]
            }
        }
    }
    return $found
}

foreach pair $pairs {
    set west [find_macro [lindex $pair 0]]
    set east [find_macro [lindex $pair 1]]
    if {$west eq "NULL" || $east eq "NULL"} continue
    set channel [list [[$west getBBox] xMax] [expr {max([[$west getBBox] yMin], [[$east getBBox] yMin])}] \
        [[$east getBBox] xMin] [$core yMax]]
    set covered 0
    foreach blockage [$block getBlockages] {
        set box [box_list [$blockage getBBox]]
        if {[lindex $box 0] <= [lindex $channel 0] && [lindex $box 1] <= [lindex $channel 1] \
                && [lindex $box 2] >= [lindex $channel 2] && [lindex $box 3] >= [lindex $channel 3]} {
            set covered 1
        }
    }
    verdict $covered channel_blockage "$pair"

    # Cells in a channel must serve its macros: tie cells, buffers, or cells on a net of the pair.
    set pair_nets [dict create]
    foreach inst [list $west $east] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                dict set pair_nets [[$iterm getNet] getName] 1
            }
        }
    }
    set unrelated {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        if {![overlaps [box_list [$inst getBBox]] $channel]} continue
        set related [regexp {^sg13g2_(tie|buf|inv|fill|decap)} [[$inst getMaster] getName]]
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [dict exists $pair_nets [[$iterm getNet] getName]]} {
                set related 1
            }
        }
        if {!$related} {
            lappend unrelated [$inst getName]
        }
    }
    verdict [expr {[llength $unrelated] == 0}] channel_unrelated_cells "$pair: [llength $unrelated] [lrange $unrelated 0 4]"

    # Every read register stands in the channel, between the mouth and its pin.
    set fence [list [expr {[lindex $channel 0] + round($macro_halo * $dbu)}] [expr {[lindex $channel 1] - round($macro_halo * $dbu)}] \
        [expr {[lindex $channel 2] - round($macro_halo * $dbu)}] [lindex $channel 3]]
    foreach inst [list $west $east] {
        set registers 0
        set outside {}
        set mouth [expr {[[$inst getBBox] yMin] - round($macro_halo * $dbu)}]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isOutputSignal] || $net eq "NULL"} continue
            set pin [$iterm getBBox]
            foreach cell [macro_pin_registers $net] {
                set box [box_list [$cell getBBox]]
                incr registers
                if {[lindex $box 0] < [lindex $fence 0] || [lindex $box 2] > [lindex $fence 2] \
                        || [lindex $box 1] < $mouth || [lindex $box 1] > [$pin yMax]} {
                    lappend outside [$cell getName]
                }
            }
        }
        verdict [expr {$registers > 0 && [llength $outside] == 0}] read_registers_in_channel \
            "[$inst getName]: $registers read registers, [llength $outside] outside the channel or above their pin [lrange $outside 0 2]"
    }
}

# PINS
set sides [dict create north 0 south 0 east 0 west 0 none 0]
set misplaced {}
set wall_bottom [$core yMax]
foreach inst $macros {
    set wall_bottom [expr {min($wall_bottom, [[$inst getBBox] yMin])}]
}
set band_top [expr {$wall_bottom - round($macro_halo * $dbu)}]
set south_west ""
set south_west_x ""
set bad_layers {}
foreach port [$block getBTerms] {
    set name [$port getName]
    if {[$port getSigType] in {POWER GROUND}} continue
    set box [$port getBBox]
    set layers {}
    foreach bpin [$port getBPins] {
        foreach shape [$bpin getBoxes] {
            lappend layers [[$shape getTechLayer] getName]
        }
    }
    foreach layer $layers {
        if {$layer ni $signal_layers} {
            lappend bad_layers "$name:$layer"
        }
    }
    if {[$box xMin] == [$die xMin]} {
        set side west
    } elseif {[$box xMax] == [$die xMax]} {
        set side east
    } elseif {[$box yMin] == [$die yMin]} {
        set side south
    } elseif {[$box yMax] == [$die yMax]} {
        set side north
    } else {
        set side none
    }
    dict incr sides $side
    if {[regexp {^(sv_|inj_)} $name]} {
        set wanted east
    } elseif {[regexp {^probe_data} $name]} {
        set wanted west
    } else {
        set wanted south
    }
    if {$side ne $wanted || ($side in {east west} && [$box yMax] > $band_top)} {
        lappend misplaced "$name:$side"
    }
    if {$side eq "south" && ($south_west_x eq "" || [$box xMin] < $south_west_x)} {
        set south_west $name
        set south_west_x [$box xMin]
    }
}
verdict [expr {[dict get $sides east] == 112}] pins_east "[dict get $sides east] of 112"
verdict [expr {[dict get $sides west] == 96}] pins_west "[dict get $sides west] of 96"
set signal_ports [expr {[dict get $sides south] + [dict get $sides north] + [dict get $sides east] \
    + [dict get $sides west] + [dict get $sides none]}]
set rest [expr {$signal_ports - 112 - 96}]
verdict [expr {[dict get $sides south] == $rest}] pins_south \
    "[dict get $sides south] of $rest, [dict get $sides north] north, [dict get $sides none] off the edge"
verdict [expr {[llength $misplaced] == 0}] pin_sides "[llength $misplaced] misplaced [lrange $misplaced 0 5]"
verdict [expr {$south_west eq "clk"}] clock_pin_southwest "westmost south pin is $south_west"
verdict [expr {[llength $bad_layers] == 0}] pin_layers "[llength $bad_layers] pins outside $signal_layers [lrange $bad_layers 0 3]"

# ROUTING LAYERS
set tech [[ord::get_db] getTech]
set max_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
verdict [expr {$max_routing_layer eq "Metal5"}] routing_layer_setting "flow routes signals up to $max_routing_layer"
set high_wires 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]} {
            set layer [$decoder getLayer]
        } elseif {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
            set layer [[$decoder getTechVia] getTopLayer]
        } elseif {$opcode == $::odb::dbWireDecoder_VIA} {
            set layer [[$decoder getVia] getTopLayer]
        } else {
            continue
        }
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $max_level} {
            incr high_wires
        }
    }
}
verdict [expr {$high_wires == 0}] signal_wires_layers "$high_wires signal wire shapes above $max_routing_layer"

# SCAN
set plain {}
set scan 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $scan_flops $master]} {
        lappend plain [$inst getName]
    } elseif {$master in [dict values $scan_flops]} {
        incr scan
    }
}
verdict [expr {$scan > 0 && [llength $plain] == 0}] scan_flops "$scan scan flops, [llength $plain] plain flops [lrange $plain 0 3]"

# Each chain is walked from its scan_in port through SCD and Q to the scan_out port. Repair
# and hold buffers may stand between a Q and the next SCD, so the walk looks through them.
proc chain_step {net} {
    set found {}
    set ports {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach port [$current getBTerms] {
            if {[$port getIoType] eq "OUTPUT"} {
                lappend ports [$port getName]
            }
        }
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} {
                lappend found $inst
            } elseif {$pin eq "A" && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm X] getNet]
            }
        }
    }
    return [list $found $ports]
}

set chained 0
for {set chain 0} {$chain < 8} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set reached 0
    while {$length <= $scan} {
        lassign [chain_step $net] found ports
        if {[llength $found] == 0} {
            # The last flop may also be a port register, so other output ports can share its net.
            set reached [expr {"scan_out\[$chain\]" in $ports}]
            break
        }
        if {[llength $found] > 1} {
            break
        }
        incr length
        set net [[[lindex $found 0] findITerm Q] getNet]
    }
    verdict $reached scan_chain_$chain "scan_in\[$chain\] reaches scan_out\[$chain\] through $length flops, ports at the end: $ports"
    incr chained $length
}
verdict [expr {$chained == $scan}] scan_chains_complete "$chained of $scan scan flops on the eight chains"

puts "$passed passed, $failed failed"
if {$failed} {
    exit 1
}
