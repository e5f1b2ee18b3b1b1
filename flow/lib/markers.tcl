# MARKER ROUNDS
# The detailed router can stay on a last short for many passes: in run R24's routed repair the
# first antenna round held one Metal2 short between VSS and a signal net for 16 passes before it
# cleared. The signal nets of the markers left at the end lose their wires and the router starts
# them anew, with the rest of the block as it is.
proc count_markers {drc_report} {
    set markers 0
    set fd [open $drc_report]
    foreach line [split [read $fd] \n] {
        if {[string match "violation type:*" [string trim $line]]} {
            incr markers
        }
    }
    close $fd
    return $markers
}

proc marker_nets {drc_report} {
    set names [dict create]
    set fd [open $drc_report]
    foreach line [split [read $fd] \n] {
        if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
        foreach source $sources {
            if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS}} {
                dict set names [string map {\\ {}} $name] 1
            }
        }
    }
    close $fd
    return [dict keys $names]
}

# Returns the markers left after at most $rounds rounds.
proc reroute_marker_nets {drc_report route_args rounds} {
    set block [ord::get_db_block]
    set markers [count_markers $drc_report]
    set round 0
    while {$markers && $round < $rounds} {
        set cut 0
        foreach name [marker_nets $drc_report] {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                error "marker net $name not found"
            }
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr cut
            }
        }
        if {!$cut} break
        puts "marker round [incr round]: $markers markers, $cut nets routed anew"
        detailed_route {*}$route_args
        set markers [count_markers $drc_report]
    }
    return $markers
}
