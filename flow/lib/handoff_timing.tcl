source flow/lib/handoff.tcl
source flow/lib/handoff_arrivals.tcl
if {[llength $corners] != 1} {
    error "a timing view is written with one corner loaded, not '$corners'"
}
set corner [lindex $corners 0]
set corner_name [dict get $corner_names $corner]
load_block

# CONSTRAINTS
# The chip times its own drivers into the block's pins, so the SDC's driving cells are left out
# while it is read. set_drive 0 would not do it, because OpenSTA keeps a driving cell over it.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
source $sdc_file
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
read_block_spefs

# PORT PATHS AS SIGNED OFF
set signed_off [port_figures]
set signed_off_outputs [earliest_arrivals]

# TIMING VIEW
# write_timing_model sets the SDC's port delays, loads and derates aside while it works.
set library $handoff_dir/${design}_$corner_name.lib
write_timing_model -library_name ${design}_$corner_name -cell_name $design $library

# SUPPLY PINS
# write_timing_model lists VDD and VSS as signal inputs. They become the view's power and ground
# pins, at the corner's voltage.
set fd [open $library]
set text [read $fd]
close $fd
if {![regexp {nom_voltage\s*:\s*([\d.]+);} $text -> voltage]} {
    error "$library has no nominal voltage"
}
regsub {(nom_voltage\s*:[^\n]*\n)} $text "\\1  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);\n" text
foreach {supply type} {VDD primary_power VSS primary_ground} {
    if {![regsub "pin\\(\"$supply\"\\) \\{\[^\}\]*\\}" $text \
            "pg_pin(\"$supply\") {\n      pg_type : $type;\n      voltage_name : \"$supply\";\n    }" text]} {
        error "$library has no pin $supply"
    }
}

# PORT PATHS WITHOUT DERATES
unset_timing_derate
set without_derates [port_figures]
set fd [open $check_dir/block_ports_$corner.txt w]
dict for {port figures} $signed_off {
    dict for {figure value} $figures {
        puts $fd [list $port $figure [format %.4f $value] [format %.4f [dict get $without_derates $port $figure]]]
    }
}
close $fd

set block_outputs [earliest_arrivals]
set fd [open $check_dir/block_outputs_$corner.txt w]
dict for {port clocks} $block_outputs {
    dict for {clock figures} $clocks {
        dict for {rf value} $figures {
            puts $fd [list $port $clock $rf [format %.4f [dict get $signed_off_outputs $port $clock $rf]] \
                [format %.4f $value]]
        }
    }
}
close $fd

# CLOCK INSERTION
# Rising arrival at every register and SRAM clock pin, without derates, from an ideal edge at the
# clock pin, as the timing view sees it. The mean is over the registers alone, as for the port
# budgets.
set fd [open $handoff_dir/${design}_clock_insertion_$corner_name.txt w]
puts $fd "clock sinks min_ns mean_ns max_ns latest_sink"
foreach clock {clk pclk} {
    set sinks [all_registers -clock [get_clocks $clock] -clock_pins]
    set latest {-1 ""}
    set earliest Inf
    set sum 0.0
    set count 0
    foreach pin $sinks {
        set arrival [get_property $pin arrival_max_rise]
        set earliest [expr {min($earliest, $arrival)}]
        if {$arrival > [lindex $latest 0]} {
            set latest [list $arrival [get_full_name $pin]]
        }
        if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
            set sum [expr {$sum + $arrival}]
            incr count
        }
    }
    puts $fd [format "%s %d %.3f %.3f %.3f %s" $clock [llength $sinks] $earliest [expr {$sum / $count}] \
        {*}$latest]
}
close $fd

# EARLIEST CLOCK TO OUTPUT
# write_timing_model gives each output a single clock-to-output arc, taken from the latest path
# and with the pin's own wire lumped into the load, so at the chip the earliest arrival would
# come up to 48 ps (slow corner) after the block's. Each such arc is joined by one early arc per
# output transition on the same load axis. Its values are the block's earliest arrivals with the
# axis value, less the pin capacitance, set as load on the port, and never exceed the original
# arc, which still gives every late arrival. OpenSTA keeps only one of two timing groups with the
# same pins, type and transitions, so each early arc carries a single transition.
set lines [split $text \n]
set arcs {}
set pin ""
for {set number 0} {$number < [llength $lines]} {incr number} {
    set line [lindex $lines $number]
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set direction ""
    }
    regexp {^\s*direction : (\w+);} $line -> direction
    regexp {^\s*capacitance : ([\d.]+);} $line -> capacitance
    if {$pin eq "" || $direction ne "output" || ![regexp {^(\s*)timing\(\) \{} $line -> indent]} continue

    set first $number
    set depth 0
    while 1 {
        set line [lindex $lines $number]
        incr depth [regexp -all {\{} $line]
        incr depth -[regexp -all {\}} $line]
        if {$depth == 0} break
        incr number
    }
    set group [join [lrange $lines $first $number] \n]
    regexp {related_pin : "([^"]+)";} $group -> clock
    regexp {timing_type : (\w+);} $group -> type
    if {$type ne "rising_edge"} {
        error "$pin: a $type arc from $clock, which gets no early arc"
    }
    set tables {}
    foreach rf {rise fall} {
        if {![regexp "cell_$rf\\((\\w+)\\) \\{\\s*index_1\\(\"(\[^\"\]+)\"\\);\\s*values\\(\"(\[^\"\]+)\"\\);" \
                  $group -> template axis values]
            || ![regexp "\n(\\s*${rf}_transition\\(\[^\}\]*\\})" $group -> transition]} {
            error "$pin: the arc from $clock has no $rf table"
        }
        dict set tables $rf [list $template [split [string map {" " ""} $axis] ,] [split $values ,] $transition]
    }
    if {[lindex [dict get $tables rise] 1] ne [lindex [dict get $tables fall] 1]} {
        error "$pin: the arc from $clock has different rise and fall load axes"
    }
    lappend arcs [list $number $pin $clock $capacitance $indent $tables]
}

# Each point of the axis and each point midway between two, in turn, on every output at once.
# OpenSTA keeps a net's reduced parasitics from the load that they were first reduced with, so
# the SPEF is read again after the loads change.
set axis_points [llength [lindex [dict get [lindex $arcs 0 5] rise] 1]]
set measured {}
for {set step 0} {$step < 2 * $axis_points - 1} {incr step} {
    set point [expr {$step / 2}]
    foreach arc $arcs {
        lassign $arc number pin clock capacitance indent tables
        set axis [lindex [dict get $tables rise] 1]
        set total [lindex $axis $point]
        if {$step % 2} {
            set total [expr {(max($total, $capacitance) + [lindex $axis $point+1]) / 2.0}]
        }
        set_load [expr {max(0.0, $total - $capacitance)}] [get_ports $pin]
    }
    read_block_spefs
    lappend measured [earliest_arrivals]
}

# Points below the pin capacitance, which the chip always adds, lie on the line through the pin
# capacitance and the first point above it. The arrival bends below the straight line between
# two points as the load grows, so both ends of a segment are lowered by as much as the line
# passes above the arrival measured midway. At the quarter points the arrival still came up to
# 1.2 ps below the lowered line for totals up to 0.6 pF and up to 5 ps above that, so every value
# is lowered by a further 6 ps, which covers both ranges.
set early_margin 0.006
foreach arc [lsort -integer -decreasing -index 0 $arcs] {
    lassign $arc number pin clock capacitance indent tables
    set early_groups {}
    foreach rf {rise fall} {
        lassign [dict get $tables $rf] template axis values transition
        set points {}
        set middles {}
        foreach {arrival middle} [lmap figures $measured { dict get $figures $pin $clock $rf }] {
            lappend points $arrival
            lappend middles $middle
        }
        set above [expr {[lsearch -real -bisect $axis $capacitance] + 1}]
        if {$above >= [llength $axis]} {
            error "$pin: pin capacitance $capacitance beyond the load axis"
        }
        set bare [lindex $points 0]
        set early {}
        foreach total $axis arrival $points {
            if {$total < $capacitance} {
                set arrival [expr {$bare + ($total - $capacitance) * ([lindex $points $above] - $bare)
                                   / ([lindex $axis $above] - $capacitance)}]
            }
            lappend early $arrival
        }

        set lowering [lrepeat [llength $axis] 0.0]
        for {set point 0} {$point < [llength $axis] - 1} {incr point} {
            set low [lindex $axis $point]
            set high [lindex $axis $point+1]
            if {$high <= $capacitance} continue
            set straight [expr {[lindex $early $point] + ((max($low, $capacitance) + $high) / 2.0 - $low)
                            * ([lindex $early $point+1] - [lindex $early $point]) / ($high - $low)}]
            set excess [expr {max(0.0, $straight - [lindex $middles $point])}]
            lset lowering $point [expr {max([lindex $lowering $point], $excess)}]
            lset lowering $point+1 [expr {max([lindex $lowering $point+1], $excess)}]
        }
        set early [lmap arrival $early lower $lowering late $values {
            format %.5f [expr {floor(min($arrival - $lower - $early_margin, $late) * 1e5) / 1e5}]
        }]
        lappend early_groups \
            "${indent}timing() \{" \
            "$indent  related_pin : \"$clock\";" \
            "$indent  timing_type : rising_edge;" \
            "$indent  cell_$rf\($template\) \{" \
            "$indent    index_1(\"[join $axis {,  }]\");" \
            "$indent    values(\"[join $early ,]\");" \
            "$indent  \}" \
            {*}[split $transition \n] \
            "$indent\}"
    }
    set lines [linsert $lines [expr {$number + 1}] {*}$early_groups]
}
set fd [open $library w]
puts -nonewline $fd [join $lines \n]
close $fd
puts "wrote $library with early arcs on [llength $arcs] outputs"

# WRAPPER
# A one-instance top over the block's ports, for the check of the view (handoff_check.tcl).
set buses {}
set block [ord::get_db_block]
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[[$block findBTerm $name] getSigType] in {POWER GROUND}} continue
    set direction [expr {[get_property $port direction] eq "input" ? "input" : "output"}]
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
        set width [expr {max($index + 1, [dict exists $buses $base] ? [lindex [dict get $buses $base] 1] : 0)}]
        dict set buses $base [list $direction $width]
    } else {
        dict set buses $name [list $direction 0]
    }
}
set fd [open $check_dir/${design}_wrapper.v w]
puts $fd "module ${design}_wrapper ([join [dict keys $buses] {, }]);"
dict for {name spec} $buses {
    lassign $spec direction width
    puts $fd [expr {$width ? "  $direction \[[expr {$width - 1}]:0\] $name;" : "  $direction $name;"}]
}
puts $fd "  $design u_block ([join [lmap name [dict keys $buses] { string cat .$name ($name) }] {, }]);"
puts $fd "endmodule"
close $fd
