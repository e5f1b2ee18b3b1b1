set block_name [expr {[info exists ::env(BLOCK)] ? $::env(BLOCK) : "avm_bank"}]
source flow/$block_name/setup.tcl
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/4_cts.odb"}]

# LIMITS
set insertion_limit 3.0
set skew_limit 0.6
set port_spread_limit 0.5
set port_spread_aim 0.3
set fanout_limit 8
set pin_buffer_limit 50.0 ;# um from a clock pin to the buffer that it drives

# CORNERS
# With several corners in one session the timer mixes their clock latencies, so every corner is
# measured in a session of its own and this session only collects the verdicts.
if {![info exists ::env(CHECK_CORNER)]} {
    set failed 0
    foreach corner [dict keys $corner_libs] {
        set ::env(CHECK_CORNER) $corner
        set status [catch {exec openroad -threads [sta::thread_count] -no_init -exit [info script] 2>@1} output]
        puts [regsub {\nchild process exited abnormally$} $output ""]
        if {![string match "*measured at $corner*" $output]} {
            puts "FAIL session/$corner: the check stopped before its end"
            set failed 1
        } elseif {$status} {
            set failed 1
        }
    }
    unset ::env(CHECK_CORNER)
    puts [expr {$failed ? "clock tree check FAILED" : "clock tree check passed"}]
    exit $failed
}
set corner $::env(CHECK_CORNER)
if {![dict exists $corner_libs $corner]} {
    puts "FAIL $corner: no such corner in [dict keys $corner_libs]"
    exit 1
}

set failed 0
proc verdict {ok name detail} {
    global failed corner
    puts "[expr {$ok ? "PASS" : "FAIL"}] $name/$corner: $detail"
    if {!$ok} {
        set failed 1
    }
}

# Anything that can't be measured is a failure, never a pass.
proc measure {name script} {
    if {[catch {uplevel 1 $script} message]} {
        verdict 0 $name "not measured: $message"
    }
}

# LOAD
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
define_corners $corner
foreach lib [dict get $corner_libs $corner] {
    read_liberty -corner $corner $lib
}
read_db $database
set block [ord::get_db_block]
set ::clock_tree_built 1
source $sdc_file
source $platform_dir/setRC.tcl

# Clock nets above the leaves are routed on the block's clock layers where it names them, so clock
# wires are estimated on those layers.
set clock_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= [$block getMinLayerForClock]
        && [$layer getRoutingLevel] <= [$block getMaxLayerForClock]} {
        lappend clock_layers [$layer getName]
    }
}
if {[llength $clock_layers]} {
    set_wire_rc -clock -layers $clock_layers
    puts "clock wires estimated on $clock_layers"
} else {
    puts "clock wires estimated with the platform's clock resistance and capacitance"
}
estimate_parasitics -placement

# ARRIVALS
# Insertion is the late arrival of the rising edge. Skew and spread use the midpoint of the early and
# late arrival, so that the derates of the SDC count once.
proc arrival {pin} {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6} {
        error "no clock arrival at [get_full_name $pin]"
    }
    return [list $late [expr {($late + $early) / 2}]]
}

proc is_macro {pin} {
    return [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]
}

# SINKS
# Every register and SRAM clock pin must be reached by some clock. The SRAMs' BIST clocks are tied off
# and are no sinks.
set clocks [lmap clock [all_clocks] { get_name $clock }]
set clocked {}
foreach clock $clocks {
    dict set sinks $clock [all_registers -clock [get_clocks $clock] -clock_pins]
    foreach pin [dict get $sinks $clock] {
        dict set clocked [get_full_name $pin] 1
    }
}
set unclocked {}
foreach pin [all_registers -clock_pins] {
    if {![dict exists $clocked [get_full_name $pin]]} {
        lappend unclocked [get_full_name $pin]
    }
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if {[regexp {^[AB]_CLK$} $name] && ![dict exists $clocked "[$inst getName]/$name"]} {
            lappend unclocked "[$inst getName]/$name"
        }
    }
}
verdict [expr {![llength $unclocked]}] unclocked_sinks \
    [string trim "[llength $unclocked] register or SRAM clock pins without a clock [lrange $unclocked 0 4]"]

# PORT REGISTERS
# Registers that capture an input port or launch an output port. The scan enable counts, because the
# functional constraints give it a budget like any other input.
set port_pins {}
measure port_registers {
    foreach end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        if {[$end is_path_delay] || [[$end pin] is_top_level_port]} continue
        foreach pin [get_pins -quiet -of_objects [get_cells -of_objects [$end pin]]] {
            dict set port_pins [get_full_name $pin] 1
        }
    }
    foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
        if {![$pin is_top_level_port]} {
            dict set port_pins [get_full_name $pin] 1
        }
    }
}

# INSERTION, SKEW AND PORT SPREAD
# The mean is taken over the registers alone, as for the port budgets.
foreach clock $clocks {
    measure $clock/arrivals {
        set pins [dict get $sinks $clock]
        if {![llength $pins]} {
            error "no sinks"
        }
        set latest {0 ""}
        set sum 0.0
        set count 0
        set middles {}
        foreach pin $pins {
            lassign [arrival $pin] late middle
            set name [get_full_name $pin]
            if {$late > [lindex $latest 0]} {
                set latest [list $late $name]
            }
            dict set middles $name $middle
            if {![is_macro $pin]} {
                set sum [expr {$sum + $middle}]
                incr count
            }
        }
        set mean [expr {$sum / $count}]
        verdict [expr {[lindex $latest 0] <= $insertion_limit}] $clock/insertion \
            [format "%.3f ns, limit %.2f, at %s, %d sinks" [lindex $latest 0] $insertion_limit [lindex $latest 1] \
                 [llength $pins]]

        set ordered [lsort -real -stride 2 -index 1 $middles]
        lassign [lrange $ordered 0 1] first first_time
        lassign [lrange $ordered end-1 end] last last_time
        verdict [expr {$last_time - $first_time <= $skew_limit}] $clock/skew \
            [format "%.3f ns, limit %.2f, from %.3f at %s to %.3f at %s" [expr {$last_time - $first_time}] \
                 $skew_limit $first_time $first $last_time $last]

        set worst {0 ""}
        set counted 0
        dict for {name middle} $middles {
            if {![dict exists $port_pins $name]} continue
            incr counted
            set off [expr {abs($middle - $mean)}]
            if {$off > [lindex $worst 0]} {
                set worst [list $off $name]
            }
        }
        if {!$counted} {
            error "no port registers"
        }
        set note [expr {[lindex $worst 0] > $port_spread_aim ? ", above the $port_spread_aim ns aim" : ""}]
        verdict [expr {[lindex $worst 0] <= $port_spread_limit}] $clock/port_spread \
            [format "%.3f ns, limit %.2f%s, at %s, mean %.3f, %d port registers" [lindex $worst 0] \
                 $port_spread_limit $note [lindex $worst 1] $mean $counted]
    }
}

# FANOUT
# The clock network is followed from each clock port through buffers and gates. A net with more loads
# than Liberty allows also shows a tree that was never built.
set registers {}
foreach inst [all_registers -cells] {
    dict set registers [[sta::sta_to_db_inst $inst] getName] 1
}
foreach clock $clocks {
    measure $clock/fanout {
        set worst {0 ""}
        set nets [list [[$block findBTerm $clock] getNet]]
        set seen {}
        while {[llength $nets]} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            if {[dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            set loads 0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                incr loads
                set inst [$iterm getInst]
                if {[dict exists $registers [$inst getName]]} continue
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
            if {$loads > [lindex $worst 0]} {
                set worst [list $loads [$net getName]]
            }
        }
        verdict [expr {[lindex $worst 0] <= $fanout_limit}] $clock/fanout \
            "[lindex $worst 0] loads, limit $fanout_limit, on [lindex $worst 1], [dict size $seen] nets"
    }
}

# CLOCK PINS
# Each clock port drives one buffer at its pin and nothing else, so that the chip's clock driver
# sees one gate's input and no wire into the block.
foreach clock $clocks {
    measure $clock/pin_buffer {
        set ports [get_property [get_clocks $clock] sources]
        if {[llength $ports] != 1 || ![[lindex $ports 0] is_top_level_port]} {
            error "the clock's source is not one port"
        }
        set bterm [$block findBTerm [get_full_name [lindex $ports 0]]]
        set loads [lmap iterm [[$bterm getNet] getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
        set pin_box [[lindex [$bterm getBPins] 0] getBBox]
        set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
        set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
        set inst [[lindex $loads 0] getInst]
        set box [$inst getBBox]
        set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2.0 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $pin_y)) \
            / [$block getDbUnitsPerMicron]}]
        set master [[$inst getMaster] getName]
        set is_buffer [expr {[llength [$inst getITerms]] && [string match sg13g2_buf_* $master]}]
        verdict [expr {[llength $loads] == 1 && $is_buffer && $distance <= $pin_buffer_limit}] $clock/pin_buffer \
            [format "%d loads, the first %s (%s) at %.1f um from the pin, limit one buffer within %.0f um" \
                 [llength $loads] [$inst getName] $master $distance $pin_buffer_limit]
    }
}

puts "measured at $corner: [expr {$failed ? "some items failed" : "every item passed"}]"
exit $failed
