set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [expr {double([$core xMin]) / $dbu}]
set core_lly [expr {double([$core yMin]) / $dbu}]
set core_urx [expr {double([$core xMax]) / $dbu}]
set core_ury [expr {double([$core yMax]) / $dbu}]

proc find_macro {wrapper} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp "^${wrapper}\[./\]u_macro\$" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one macro in $wrapper, found [llength $found]"
    }
    return [lindex $found 0]
}

# Side of the macro outline that its signal pins lie on.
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
    set distance [dict create \
        west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
        south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
    return [lindex [lsort -real -stride 2 -index 1 $distance] 0]
}

# Orientations are tried in order until the pins face the wanted side. The mirrored one comes
# first for west, so that both macros of a pair have bit 0 at the same end.
proc place_macro_facing {inst side x y} {
    global dbu
    set candidates [dict create east {R90 MYR90} west {MXR90 R270} north {R180 MX} south {R0 MY}]
    $inst setPlacementStatus PLACED
    foreach orient [dict get $candidates $side] {
        $inst setOrient $orient
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        if {[pin_side $inst] eq $side} {
            $inst setPlacementStatus FIRM
            return
        }
    }
    error "no orientation of [$inst getName] puts its pins on the $side side"
}

proc macro_size {inst} {
    global dbu
    set master [$inst getMaster]
    # rotated by 90 degrees, so width and height swap
    return [list [expr {double([$master getHeight]) / $dbu}] [expr {double([$master getWidth]) / $dbu}]]
}

# MACRO WALL
# Six face-to-face pairs stand along the north edge, west to east. The pins of a pair face each
# other across an open channel, and neighbouring pairs stand back to back.
set pairs {
    {u_coef u_sine}
    {u_state_0 u_state_1}
    {u_state_2 u_state_3}
    {u_state_4 u_state_5}
    {u_vin_alpha u_vin_beta}
    {u_inj_alpha u_inj_beta}
}
set wall_width [expr {-$pair_gap}]
foreach pair $pairs {
    lassign $pair west_wrapper east_wrapper
    set wall_width [expr {$wall_width + [lindex [macro_size [find_macro $west_wrapper]] 0] + $pair_channel \
        + [lindex [macro_size [find_macro $east_wrapper]] 0] + $pair_gap}]
}
set core_width [expr {$core_urx - $core_llx}]
set wall_pairs $pairs
if {$wall_width > $core_width} {
    # Fallback: the coefficient and sine macros leave the wall for the west end of the logic band.
    puts [format "macro wall of %.2f um does not fit the core width of %.2f um" $wall_width $core_width]
    set wall_pairs [lrange $pairs 1 end]
    set coef [find_macro u_coef]
    set sine [find_macro u_sine]
    lassign [macro_size $coef] coef_width coef_height
    lassign [macro_size $sine] sine_width sine_height
    set state_height [lindex [macro_size [find_macro u_state_0]] 1]
    set band_height [expr {$core_ury - $state_height - $macro_halo - $core_lly}]
    if {$coef_height > $band_height} {
        error [format "coefficient macro, %.2f um tall, does not fit the logic band of %.2f um" $coef_height $band_height]
    }
    place_macro_facing $coef east $core_llx $core_lly
    place_macro_facing $sine east [expr {$core_llx + $coef_width + $pair_channel}] $core_lly
    set wall_width [expr {$wall_width - $coef_width - $sine_width - $pair_channel - $pair_gap}]
}
# The wall starts at the core's west edge, and the core width left over lies east of it. Centred,
# the wall left a row segment of about 27 um at each end, narrower than the TopMetal1 pitch, and
# in run R24's first floorplan the east one had no VSS strap (PSM-0038). Flush west there is no
# west segment, and the east one is over twice the pitch wide.
# The width left over beyond the east space widens the channels of the pairs named in the settings.
set channel_extra 0.0
if {[info exists wall_east_space] && [llength $wide_channel_pairs]} {
    set channel_extra [expr {max(0.0, floor(($core_width - $wall_width - $wall_east_space) \
        / [llength $wide_channel_pairs] / 0.48) * 0.48)}]
}

proc place_wall {wall_pairs channel_extra} {
    global core_llx core_ury pair_channel pair_gap wide_channel_pairs
    set x $core_llx
    set channels {}
    foreach pair $wall_pairs {
        lassign $pair west_wrapper east_wrapper
        set west_macro [find_macro $west_wrapper]
        set east_macro [find_macro $east_wrapper]
        lassign [macro_size $west_macro] width height
        place_macro_facing $west_macro east $x [expr {$core_ury - $height}]
        set x [expr {$x + $width}]
        set channel_bottom [expr {$core_ury - $height}]
        set channel_west $x
        set x [expr {$x + $pair_channel}]
        if {[lsearch -exact $wide_channel_pairs $west_wrapper] >= 0} {
            set x [expr {$x + $channel_extra}]
        }
        lassign [macro_size $east_macro] width height
        place_macro_facing $east_macro west $x [expr {$core_ury - $height}]
        set channel_bottom [expr {max($channel_bottom, $core_ury - $height)}]
        lappend channels [list $channel_west $channel_bottom $x $core_ury]
        set x [expr {$x + $width + $pair_gap}]
    }
    return $channels
}

# Signal pins of a macro that straddle a boundary of the global router's cells across its pin edge.
# The router then takes the pin into the cell inside the macro, which has no capacity: in run R38
# every pin of u_inj_beta lay on the boundary at x = 2282.40 um, and the global route ended with
# 172 overflows there; trial T35, with the macro 2.88 um further west, had none.
proc pins_on_cell_boundary {wall_pairs} {
    global dbu route_cell_size
    set cell [expr {round($route_cell_size * $dbu)}]
    set count 0
    foreach pair $wall_pairs {
        foreach wrapper $pair {
            foreach iterm [[find_macro $wrapper] getITerms] {
                if {[$iterm getSigType] ni {SIGNAL CLOCK} || [$iterm getNet] eq "NULL"} continue
                set box [$iterm getBBox]
                if {[$box xMin] / $cell != [$box xMax] / $cell && [$box xMax] % $cell != 0} {
                    incr count
                }
            }
        }
    }
    return $count
}

# The wide channels give up a track at a time until no pin lies on a cell boundary.
set channels [place_wall $wall_pairs $channel_extra]
while {[set straddling [pins_on_cell_boundary $wall_pairs]] && $channel_extra >= 0.48} {
    puts [format "%d macro pins on a global-route cell boundary with the wide channels %.2f um wider" \
        $straddling $channel_extra]
    set channel_extra [expr {$channel_extra - 0.48}]
    set channels [place_wall $wall_pairs $channel_extra]
}
puts [format "wide channels %.2f um wider, %d macro pins on a global-route cell boundary" $channel_extra \
    [pins_on_cell_boundary $wall_pairs]]

# HALOS AND CHANNELS
# The channels carry the macros' pins. A soft blockage keeps the global placer's logic out of them,
# while tie cells and repair buffers can still be legalized next to the pins.
# The global placer does not see halos, so a hard blockage covers each macro with its halo too.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set halo [expr {round($macro_halo * $dbu)}]
        odb::dbBox_create $inst $halo $halo $halo $halo
        set box [$inst getBBox]
        create_blockage -region [list [expr {double([$box xMin] - $halo) / $dbu}] [expr {double([$box yMin] - $halo) / $dbu}] \
            [expr {double([$box xMax] + $halo) / $dbu}] [expr {double([$box yMax] + $halo) / $dbu}]]
    }
}

foreach channel $channels {
    create_blockage -region $channel -soft
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $min_row_height

# READ REGISTERS
# The read registers of a macro stand in its channel, in a column along the macro, stacked
# upwards from the mouth in the order of their pins. The data pins spread over the whole
# 700 um edge, so a register beside its pin would carry the channel's length into the cycle
# after the read, which feeds the lanes and the APB side. The read itself has about 2 ns
# to spare for the wire down the channel. Placed freely, the timing-driven placer drew them up
# to 600 um away under other macros, and their nets and repair buffers then crossed those
# macros on Metal5 (run R15). They stay FIRM, so that neither the placer nor the legalizer
# moves them. The other macro registers are placed freely.
set row_orients [dict create]
foreach row [$block getRows] {
    dict set row_orients [[$row getBBox] yMin] [$row getOrient]
}

proc place_read_registers {macro side edge_x} {
    global dbu macro_halo row_height site_width row_orients
    set targets {}
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} continue
        set pin [$iterm getBBox]
        foreach other [$net getITerms] {
            set inst [$other getInst]
            if {[string match {sg13g2_*df*} [[$inst getMaster] getName]] && [[$other getMTerm] getName] eq "D"} {
                lappend targets [list $inst [expr {[$pin yMin] + [$pin yMax]}]]
            }
        }
    }
    set row [expr {int(ceil(((double([[$macro getBBox] yMin]) / $dbu) - $macro_halo) / $row_height))}]
    foreach target [lsort -integer -index 1 $targets] {
        set inst [lindex $target 0]
        if {[$inst isFixed]} {
            error "[$inst getName] reads two macros"
        }
        set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
        # one site clear of the row ends at the halos
        if {$side eq "east"} {
            set x [expr {(ceil(($edge_x + $macro_halo) / $site_width) + 1) * $site_width}]
        } else {
            set x [expr {(floor(($edge_x - $macro_halo - $width) / $site_width) - 1) * $site_width}]
        }
        set y [expr {round($row * $row_height * $dbu)}]
        if {![dict exists $row_orients $y]} {
            error "no row at [expr {$row * $row_height}] um for [$inst getName]"
        }
        $inst setOrient [dict get $row_orients $y]
        $inst setLocation [expr {round($x * $dbu)}] $y
        $inst setPlacementStatus FIRM
        incr row
    }
    puts [format "%s: %d read registers up to %.1f um" [$macro getName] [llength $targets] [expr {$row * $row_height}]]
}

foreach pair $wall_pairs channel $channels {
    lassign $channel channel_west channel_bottom channel_east
    place_read_registers [find_macro [lindex $pair 0]] east $channel_west
    place_read_registers [find_macro [lindex $pair 1]] west $channel_east
}

# MACRO CHECKS
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "[$inst getName] lies outside the core"
    }
    foreach value [list [$box xMin] [$box yMin]] {
        if {$value % 5} {
            error "[$inst getName] is off the manufacturing grid"
        }
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "[$inst getName] overlaps [$other getName]"
        }
    }
}

# PINS
# Stream pins stand on the east edge and probe pins on the west edge, both below the wall.
# All other pins stand on the south edge, with clk at its west end next to the clock entry.
set wall_bottom $core_ury
foreach inst $macros {
    set wall_bottom [expr {min($wall_bottom, double([[$inst getBBox] yMin]) / $dbu)}]
}
set band_top [expr {$wall_bottom - $macro_halo}]

proc port_bits {patterns} {
    set bits {}
    foreach pattern $patterns {
        set names [lmap port [get_ports $pattern] { get_full_name $port }]
        set names [lsort -command {apply {{a b} {
            regexp {\[(\d+)\]$} $a -> index_a
            regexp {\[(\d+)\]$} $b -> index_b
            expr {$index_a - $index_b}
        }}} $names]
        lappend bits {*}$names
    }
    return $bits
}

proc place_edge {names edge layer start end} {
    global die_width die_height
    set count [llength $names]
    set step [expr {($end - $start) / $count}]
    set index 0
    foreach name $names {
        set position [expr {$start + ($index + 0.5) * $step}]
        if {$edge eq "south"} {
            set position [expr {round($position / 0.48) * 0.48}]
            place_pin -pin_name $name -layer $layer -location [list $position 0.5] -pin_size {0.2 1.0}
        } else {
            set position [expr {round($position / 0.42) * 0.42}]
            set x [expr {$edge eq "west" ? 0.5 : $die_width - 0.5}]
            place_pin -pin_name $name -layer $layer -location [list $x $position] -pin_size {1.0 0.2}
        }
        incr index
    }
}

set stream_pins [port_bits {sv_valid sv_chan[*] sv_alpha[*] sv_beta[*] inj_valid inj_chan[*] inj_alpha[*] inj_beta[*]}]
place_edge $stream_pins east $pin_layer_horizontal [expr {$core_lly + 20}] [expr {$band_top - 20}]
place_edge [port_bits {probe_data[*]}] west $pin_layer_horizontal [expr {$core_lly + 20}] [expr {$band_top - 20}]
set south_pins [port_bits {
    clk rst_n pclk presetn
    apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_prdata[*] apb_pready apb_pslverr
    step_strobe scan_mode scan_en scan_in[*] scan_out[*]
}]
place_edge $south_pins south $pin_layer_vertical $core_llx [expr {$core_llx + 0.6 * $core_width}]
foreach port [$block getBTerms] {
    if {[$port getFirstPinPlacementStatus] eq "NONE"} {
        error "port [$port getName] has no place"
    }
}
