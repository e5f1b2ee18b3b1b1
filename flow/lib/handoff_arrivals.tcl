# EARLIEST ARRIVAL AT EVERY OUTPUT
# {port {clock {rise ns fall ns}}}: the earliest arrival of each output transition after the
# rising edge of each clock that launches a path to the port, over every path state of that clock.
proc earliest_arrivals {} {
    sta::worst_slack_cmd min
    set clocks [lmap clock [all_clocks] { get_name $clock }]
    set found {}
    foreach port [all_outputs] {
        set name [get_full_name $port]
        set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
        foreach rf {rise fall} {
            set paths [$vertex path_iterator $rf min]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$path tag] -> clock edge] || $clock ni $clocks} {
                    continue
                }
                if {$edge ne "^"} {
                    error "$name: a path from the falling edge of $clock, which the views do not model"
                }
                set arrival [sta::time_sta_ui [$path arrival]]
                if {![dict exists $found $name $clock $rf] || $arrival < [dict get $found $name $clock $rf]} {
                    dict set found $name $clock $rf $arrival
                }
            }
            $paths finish
        }
    }
    return $found
}
