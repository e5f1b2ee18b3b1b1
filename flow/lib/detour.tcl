# DETOURED NETS
# Nets into an SRAM pin channel whose mouth is full are routed up a neighbouring channel and over
# the macros, up to 1.6 mm longer than their pins' span (R31 and R32 alike). Where that wire's
# resistance takes the slew at the load over its limit, no sizing of the driver helps (R32:
# u_state_4.u_macro/B_DIN[8] 0.718 ns against 0.595 ns at slow, behind an sg13g2_buf_8 with
# 0.31 ns at its output). Such a net gets a repeater at the middle of its routed path, in the
# nearest global-route cell outside the macros, and both halves are routed again. The stage reads
# the extracted routes of the database before it (DETOUR_SPEF_STEM); with no such load it writes
# the database unchanged.
source flow/lib/load.tcl
source flow/lib/markers.tcl
source flow/$design/route.tcl
set ::clock_tree_built 1
load_stage $::env(DETOUR_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stage_name [file rootname [file tail $::env(DETOUR_OUTPUT)]]
set_routing_layers -signal $route_layers
dict for {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
read_corner_spefs $::env(DETOUR_SPEF_STEM)
set detour_repeater sg13g2_buf_8
# New names start with a letter, as Verilog needs (detour57_repeater_0 for stage 5_7_detour).
set detour_prefix detour[join [lrange [split $stage_name _] 0 1] ""]
set detour_min_extra 300.0 ;# um of global-route path beyond the pins' span

# SLEW VIOLATIONS ON ROUTED NETS
set violators {}
report_check_types -max_slew -violators -digits 4 > $report_dir/${stage_name}_slew.txt
set slew_report [open $report_dir/${stage_name}_slew.txt]
set slew_lines [split [read $slew_report] \n]
close $slew_report
foreach line $slew_lines {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+(-[0-9.]+) \(VIOLATED\)} $line -> pin slack]} {
        dict set violators $pin $slack
    }
}
proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc span {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
    }
    expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

proc touches {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}
}
proc holds {box x y} {
    lassign $box x0 y0 x1 y1
    expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}
}

# MIDDLE OF THE ROUTED PATH
# The net's guides are joined where they touch, and the chain of guide cells from the driver's to
# the load's is walked by their centres.
proc path_middle {net driver load macros} {
    set boxes {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        dict set boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
    }
    set boxes [dict keys $boxes]
    lassign [$driver getAvgXY] - dx dy
    lassign [$load getAvgXY] - lx ly
    set start {}
    set goal {}
    foreach box $boxes {
        if {$start eq "" && [holds $box $dx $dy]} { set start $box }
        if {$goal eq "" && [holds $box $lx $ly]} { set goal $box }
    }
    if {$start eq "" || $goal eq ""} {
        error "[$net getName]: no guide holds the driver or the load"
    }
    set previous [dict create $start ""]
    set queue [list $start]
    while {[llength $queue] && ![dict exists $previous $goal]} {
        set box [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach other $boxes {
            if {![dict exists $previous $other] && [touches $box $other]} {
                dict set previous $other $box
                lappend queue $other
            }
        }
    }
    if {![dict exists $previous $goal]} {
        error "[$net getName]: its guides do not join the driver to the load"
    }
    set chain [list $goal]
    while {[dict get $previous [lindex $chain 0]] ne ""} {
        set chain [linsert $chain 0 [dict get $previous [lindex $chain 0]]]
    }
    set points [lmap box $chain { lassign $box x0 y0 x1 y1; list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] }]
    set lengths {0}
    foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
        lappend lengths [expr {[lindex $lengths end] + abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
    }
    set half [expr {[lindex $lengths end] / 2.0}]
    set best ""
    foreach point $points length $lengths {
        lassign $point x y
        set inside 0
        foreach macro $macros {
            if {[holds $macro $x $y]} { set inside 1; break }
        }
        if {$inside} continue
        if {$best eq "" || abs($length - $half) < abs([lindex $best 2] - $half)} {
            set best [list $x $y $length]
        }
    }
    if {$best eq ""} {
        error "[$net getName]: every guide cell of its path lies over a macro"
    }
    list {*}$best [lindex $lengths end]
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set fd [open $report_dir/${stage_name}.txt w]
puts $fd "slew violations at extraction of $::env(DETOUR_SPEF_STEM): [dict size $violators]"
global_route -start_incremental
set repeaters {}
set count 0
dict for {name slack} $violators {
    set pin [get_pins -quiet $name]
    if {![llength $pin] || [get_property $pin direction] ne "input"} {
        puts $fd "  $name ($slack ns): not a cell input, left"
        continue
    }
    set load [sta::sta_to_db_pin $pin]
    set net [$load getNet]
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL" || [$net getWire] eq "NULL"} {
        puts $fd "  $name ($slack ns): no driving cell or no wire, left"
        continue
    }
    lassign [path_middle $net $driver $load $macros] x y at length
    set extra [expr {($length - [span $net]) / double($dbu)}]
    if {$extra < $detour_min_extra} {
        puts $fd [format "  %s (%s ns): routed %.0f um beyond its span, not a detour, left" $name $slack $extra]
        continue
    }
    set repeater [odb::dbInst_create $block [[ord::get_db] findMaster $detour_repeater] ${detour_prefix}_repeater_$count]
    $repeater setLocation [expr {round($x)}] [expr {round($y)}]
    $repeater setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${detour_prefix}_net_$count]
    $load disconnect
    [$repeater findITerm A] connect $net
    [$repeater findITerm X] connect $output
    $load connect $output
    odb::dbWire_destroy [$net getWire]
    lappend repeaters [$repeater getName]
    puts $fd [format "  %s (%s ns): routed %.0f um beyond its span; repeater %s at (%.1f, %.1f) um, %.0f of %.0f um along its guides" \
        $name $slack $extra [$repeater getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
        [expr {$at / double($dbu)}] [expr {$length / double($dbu)}]]
    incr count
}
puts "detoured nets given a repeater: $count"

# PLACEMENT AND ROUTE
# Only the repeaters move into legal sites.
if {$count} {
    set statuses {}
    foreach inst [$block getInsts] {
        if {[$inst getName] ni $repeaters && [$inst getPlacementStatus] eq "PLACED"} {
            dict set statuses [$inst getName] PLACED
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    dict for {name status} $statuses {
        [$block findInst $name] setPlacementStatus $status
    }
    check_placement -verbose
    connect_supplies
}
global_route -end_incremental
if {$count} {
    set drc_report $report_dir/${stage_name}_drc.rpt
    set route_args [list -output_drc $drc_report -drc_report_iter_step 5 -verbose 1]
    detailed_route {*}$route_args
    set round 0
    while {[check_antennas -report_file $report_dir/${stage_name}_antennas.txt] && $round < $antenna_rounds} {
        repair_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_ratio_margin
        connect_supplies
        detailed_route {*}$route_args
        incr round
    }
    set markers [reroute_marker_nets $drc_report $route_args $marker_rounds]
    set antennas [check_antennas -report_file $report_dir/${stage_name}_antennas.txt]
    set routed [design_is_routed -verbose]
    puts $fd "detailed route: $markers markers, $antennas antenna violations, routed $routed"
    close $fd
    if {$markers || $antennas || !$routed} {
        write_db $build_dir/${stage_name}_failed.odb
        error "route of the detoured nets left $markers markers and $antennas antenna violations, routed $routed"
    }
} else {
    close $fd
}
write_stage $::env(DETOUR_OUTPUT)
