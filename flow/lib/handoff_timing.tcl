source flow/lib/handoff.tcl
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
set fd [open $library w]
puts -nonewline $fd $text
close $fd
puts "wrote $library"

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
