read_db $::env(IMAGE_DB)
set block [ord::get_db_block]

# UNITS BY INSTANCE NAME
set units {
    lanes       {gen_lane}
    sequencer   {u_seq u_engine_gate}
    transform   {u_xform}
    controller  {u_ctrl}
    plant       {u_plant}
    apb         {u_apb u_rst_core}
    probe       {u_probe}
    stream_in   {u_stream_in}
    stream_out  {u_stream_out}
    memory_port {u_state_0 u_state_1 u_state_2 u_state_3 u_state_4 u_state_5
                 u_coef u_sine u_vin_alpha u_vin_beta u_inj_alpha u_inj_beta}
}
set prefix_unit {}
dict for {unit prefixes} $units {
    foreach prefix $prefixes {
        dict set prefix_unit $prefix $unit
    }
}

set unit_of {}
set open {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        dict set unit_of $inst macro
        continue
    }
    set type [$master getType]
    if {![string match CORE* $type] || $type eq "CORE_SPACER"} continue
    set name [string map {\\ {}} [$inst getName]]
    if {[string match clk* $name]} {
        dict set unit_of $inst clock
        continue
    }
    set top [regsub {\[[0-9]+\]$} [lindex [split $name .] 0] {}]
    if {[dict exists $prefix_unit $top]} {
        dict set unit_of $inst [dict get $prefix_unit $top]
    } else {
        dict set open $inst 1
    }
}
set named [dict size $unit_of]

# UNNAMED CELLS BY CONNECTION
# Synthesis leaves gates, and the flow leaves repeaters, without a unit in their names. Each
# takes the unit that most of its nearest named neighbours have. Clock and supply nets, and
# nets of more than 24 pins (resets, scan enable and other wide fanouts), are not followed,
# because they would pull cells across unit borders.
set frontier {}
dict for {inst unit} $unit_of {
    if {$unit ni {macro clock}} {
        lappend frontier $inst
    }
}
while {[llength $frontier] && [dict size $open]} {
    set votes {}
    foreach inst $frontier {
        set unit [dict get $unit_of $inst]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            set pins [$net getITerms]
            if {[llength $pins] > 24} continue
            foreach pin $pins {
                set peer [$pin getInst]
                if {[dict exists $open $peer]} {
                    dict incr votes [list $peer $unit]
                }
            }
        }
    }
    set best {}
    dict for {key count} $votes {
        lassign $key peer unit
        if {![dict exists $best $peer] || [lindex [dict get $best $peer] 1] < $count} {
            dict set best $peer [list $unit $count]
        }
    }
    set frontier {}
    dict for {peer pick} $best {
        dict set unit_of $peer [lindex $pick 0]
        dict unset open $peer
        lappend frontier $peer
    }
}
# Left over are cells on clock nets alone, such as the antenna diode at the pclk pin.
dict for {inst flag} $open {
    set unit other
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            set unit clock
        }
    }
    dict set unit_of $inst $unit
}

# MAP
file mkdir [file dirname $::env(UNIT_MAP)]
set out [open $::env(UNIT_MAP) w]
set die [$block getDieArea]
puts $out "die - [$die xMin] [$die yMin] [$die xMax] [$die yMax] [$block getDbUnitsPerMicron]"
set count {}
dict for {inst unit} $unit_of {
    set box [$inst getBBox]
    set name [expr {$unit eq "macro" ? [string map {\\ {}} [$inst getName]] : "-"}]
    puts $out "$unit $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    dict incr count $unit
}
close $out
puts "unit map: $named cells by name, [expr {[dict size $unit_of] - $named}] by connection"
dict for {unit cells} $count {
    puts [format "  %-12s %6d" $unit $cells]
}
