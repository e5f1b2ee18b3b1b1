source flow/$::env(BLOCK)/setup.tcl
source flow/lib/parasitics.tcl
file mkdir $build_dir $report_dir

# LIBRARIES
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
# A timing view is written with its own corner alone, because with both loaded the fast view
# takes the slow clock-to-output.
if {[info exists ::env(CORNERS)]} {
    set corner_libs [dict filter $corner_libs key {*}$::env(CORNERS)]
}
define_corners {*}[dict keys $corner_libs]
dict for {corner libs} $corner_libs {
    foreach lib $libs {
        read_liberty -corner $corner $lib
    }
}

# CONSTRAINTS
# A pattern that matches nothing is only a warning in OpenSTA. It is raised to an error while the
# constraints are read, because such a constraint silently times nothing.
proc read_constraints {file} {
    rename ::sta::sta_warn ::sta::sta_warn_plain
    proc ::sta::sta_warn {id message} {
        if {[string match "*not found*" $message]} {
            error "constraint matches nothing: $message"
        }
        ::sta::sta_warn_plain $id $message
    }
    set failed [catch {uplevel #0 [list source $file]} result]
    rename ::sta::sta_warn {}
    rename ::sta::sta_warn_plain ::sta::sta_warn
    if {$failed} {
        error "$file: $result"
    }
}

# Cells added since the grid was built get their supply pins from the stored global connections.
proc connect_supplies {} {
    global_connect
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        error "[llength $open] supply pins without a net: [lrange $open 0 4]"
    }
}

# WIRE ESTIMATES
# The platform's layer and wire values for estimated parasitics are taken once for each corner,
# with the corner's capacitance factor of the extraction (flow/lib/parasitics.tcl), so that the
# estimates before routing time the slow corner at maximum and the fast at minimum capacitance as
# the extracted timing does. Run R21 read 12% more wire capacitance extracted at slow than
# estimated on global routes, and 28% more on nets above 20 fF.
proc set_estimate_rc {} {
    global corner_libs corner_cap_factors calibrated_layer_rc calibrated_signal_rc
    set ::platform_rc_calls {}
    rename ::set_layer_rc ::platform_set_layer_rc
    rename ::set_wire_rc ::platform_set_wire_rc
    proc ::set_layer_rc {args} { lappend ::platform_rc_calls [list ::set_layer_rc $args] }
    proc ::set_wire_rc {args} { lappend ::platform_rc_calls [list ::set_wire_rc $args] }
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    rename ::set_layer_rc {}
    rename ::set_wire_rc {}
    rename ::platform_set_layer_rc ::set_layer_rc
    rename ::platform_set_wire_rc ::set_wire_rc
    if {![llength $::platform_rc_calls]} {
        error "the platform's setRC.tcl set no layer or wire values"
    }

    # CALIBRATION
    # The block's fitted values replace the platform's for the routing layers and signal wires.
    set calibrated 0
    set calls {}
    foreach call $::platform_rc_calls {
        lassign $call command arguments
        set values {}
        set layer_index [lsearch -exact $arguments -layer]
        if {$command eq "::set_layer_rc" && $layer_index >= 0
                && [dict exists $calibrated_layer_rc [lindex $arguments $layer_index+1]]} {
            set values [dict get $calibrated_layer_rc [lindex $arguments $layer_index+1]]
        } elseif {$command eq "::set_wire_rc" && "-signal" in $arguments} {
            set values $calibrated_signal_rc
        }
        if {[llength $values]} {
            lset arguments [lsearch -exact $arguments -resistance]+1 [lindex $values 0]
            lset arguments [lsearch -exact $arguments -capacitance]+1 [lindex $values 1]
            incr calibrated
        }
        lappend calls [list $command $arguments]
    }
    if {$calibrated != [dict size $calibrated_layer_rc] + 1} {
        error "calibrated $calibrated of [expr {[dict size $calibrated_layer_rc] + 1}] platform wire values"
    }
    set ::platform_rc_calls $calls
    foreach corner [dict keys $corner_libs] {
        set factor [dict get $corner_cap_factors $corner]
        foreach call $::platform_rc_calls {
            lassign $call command arguments
            set index [lsearch -exact $arguments -capacitance]
            if {$index >= 0} {
                incr index
                lset arguments $index [expr {[lindex $arguments $index] * $factor}]
            }
            $command {*}$arguments -corner $corner
        }
    }
}

# ELECTRICAL REPAIR IN BOTH MODES
# The functional constraints hold scan_mode low, and the repair leaves a net alone whose value
# that fixes. Shift mode bypasses the reset synchronizers through gates that scan_mode selects: in
# run R24 a nand2_1 of rst_n and scan_mode drove 60 pins with a 6.4 ns edge, unrepaired from
# placement on, and shift-mode sign-off missed the rst_n bound by 3.77 ns. The repair therefore
# runs with scan_mode free, and the case analysis is set again after it.
proc repair_design_both_modes {args} {
    global scan_mode_port
    set port [get_ports $scan_mode_port]
    unset_case_analysis $port
    repair_design {*}$args
    set_case_analysis 0 $port
}

proc load_stage {database} {
    global sdc_file
    read_db $database
    read_constraints $sdc_file
    set_estimate_rc
}

proc write_stage {database} {
    write_db $database
    puts "wrote $database"
}

# Every endpoint and register must be timed. Inputs without a delay are left to the SDC review,
# because the asynchronous resets have none. Scan data inputs stay open until the chains are
# stitched, so endpoints on unconnected pins are listed apart and do not fail the check.
# check_timing also lists the data pins that only a set_max_delay from an asynchronous input
# reaches. Such an endpoint is timed, so it counts as constrained here.
proc bounded_endpoint {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        return 0
    }
    set ends [find_timing_paths -to $pin -path_delay max]
    if {![llength $ends]} {
        return 0
    }
    foreach end $ends {
        if {[$end is_unconstrained] || ![$end is_path_delay]} {
            return 0
        }
    }
    return 1
}

proc check_constraints {report} {
    set problems [sta::check_timing_cmd 0 1 1 1 1 1 1]
    set failures {}
    set open_pins {}
    set fd [open $report w]
    foreach problem $problems {
        set title [lindex $problem 0]
        set objects [lrange $problem 1 end]
        if {[string match "*unconstrained endpoints*" $title]} {
            set connected {}
            set unconnected [dict create]
            foreach inst [[ord::get_db_block] getInsts] {
                foreach iterm [$inst getITerms] {
                    if {[$iterm getNet] eq "NULL" && [$iterm isInputSignal]} {
                        dict set unconnected [string map {\\ ""} "[$inst getName]/[[$iterm getMTerm] getName]"] 1
                    }
                }
            }
            foreach name $objects {
                if {[dict exists $unconnected $name]} {
                    lappend open_pins $name
                } elseif {![bounded_endpoint $name]} {
                    lappend connected $name
                }
            }
            set objects $connected
            if {![llength $objects]} continue
            set title "[llength $objects] unconstrained endpoints"
        }
        lappend failures $title
        puts $fd $title
        foreach object $objects {
            puts $fd "  $object"
        }
    }
    puts $fd "[llength $open_pins] unconnected scan input pins"
    close $fd
    if {[llength $failures]} {
        error "constraint check failed: $failures, see $report"
    }
}

# Setup is judged at the slow corner, hold at the fast one. Derates and uncertainty come from the SDC.
proc report_stage_timing {stage} {
    global report_dir
    estimate_parasitics -placement
    set timing_report $report_dir/${stage}_timing.txt
    set fd [open $timing_report w]
    puts $fd "setup worst slack [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns"
    puts $fd "setup total negative slack [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ns"
    puts $fd "hold worst slack [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ns"
    close $fd
    report_checks -scenes slow -path_delay max -group_path_count 20 -endpoint_path_count 1 \
        -format full_clock_expanded -fields {slew capacitance fanout} -digits 3 >> $timing_report
    report_checks -scenes slow -path_delay max -group_path_count 20 -endpoint_path_count 1 \
        -format end >> $timing_report
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${stage}_electrical.txt
    report_design_area > $report_dir/${stage}_area.txt
}

# REBUFFER CHAINS
# The repair strings rebuffer cells in series, each driving only the next, and such a chain can
# end up on the critical path itself (30 buffers of 0.13 ns in front of one lane operand). Only
# buffers inside such chains are removed, because the rebuffers that split real loads still help.
proc rebuffer_chain_members {} {
    set members {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match rebuffer* [$inst getName]]} continue
        set output [$inst findITerm X]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        set loads [lmap iterm [[$output getNet] getITerms] {
            if {[$iterm isOutputSignal]} continue
            set iterm
        }]
        if {[llength $loads] != 1 || [[$output getNet] getBTerms] ne ""} continue
        set next [[lindex $loads 0] getInst]
        if {[string match rebuffer* [$next getName]]} {
            lappend members [$next getName]
        }
    }
    return $members
}
