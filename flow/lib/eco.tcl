source flow/lib/load.tcl
source flow/lib/ports.tcl
source flow/lib/markers.tcl
source flow/$design/route.tcl
source flow/$design/clock.tcl
source flow/$design/eco.tcl
# The round's own settings (flow/<block>/eco_round*.tcl, eco_revision*.tcl), named by make.
source $::env(ECO_SETTINGS)
set ::clock_tree_built 1
if {$eco_setup_margin eq ""} {
    set eco_setup_margin $setup_margin
}
load_stage $eco_input
# A final database carries fill, which the repair needs room from.
set fill_count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $fill_cells} {
        incr fill_count
    }
}
if {$fill_count} {
    remove_fillers
    puts "fill cells removed: $fill_count"
}
foreach cell $dont_use_cells {
    set_dont_use [get_lib_cells */$cell]
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $route_layers
dict for {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
if {![grt::have_routes]} {
    error "$eco_input holds no global routes"
}
# Reports carry the output's stage name, so that a second round keeps the first one's.
set eco_name [file rootname [file tail $eco_output]]
# A final database's diodes, added on the detailed routes, have no global route of their own.
# The repair estimates changed nets from placement, so it never reads those routes, and an
# unchanged net keeps its detailed wires. R24's 125 MHz revision routed the whole database
# globally anew here instead: its incremental route of 385 nets then began with 13,539
# violations after the first pass, where a side trial of 1,494 nets on the kept global routes
# had 102 at 70% of it.

# EXTRACTED TIMING
# Placement parasitics come first, so that nets changed by the repair get an estimate. Every
# other net keeps its extracted parasitics at each corner.
estimate_parasitics -placement
read_corner_spefs $eco_spef_stem

# GLOBAL ROUTES OF THE REPAIRED PATHS
# A stored global route can miss a pin whose cell an earlier round moved: on R27's final
# database the 125 MHz revision's buffering stopped with
#   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'fanout10391/X' and net
#   'net10390' at grid (1832400, 766800): found route to 1 pins, expected 2
# where the base's second round had moved the load _44613_ by 7.7 um. With eco_route_path_nets
# set, every net on a setup path below the margin or a hold path below the hold margin is marked
# changed for an incremental global route (a pin taken off and put back), routed globally again,
# and the extracted parasitics are read once more for the timing that the repair starts from.
if {[info exists eco_route_path_nets] && $eco_route_path_nets} {
    set path_nets [dict create]
    # Each search's paths are read before the next search, which frees them.
    foreach {delay limit} [list max [expr {max($eco_setup_margin, 0.0)}] min $hold_margin] {
        foreach path [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 \
                -slack_max $limit] {
            foreach point [get_property $path points] {
                set net [get_nets -quiet -of_objects [get_property $point pin]]
                if {[llength $net] == 1} {
                    dict set path_nets [get_full_name $net] 1
                }
            }
        }
    }
    set rerouted 0
    global_route -start_incremental
    foreach name [dict keys $path_nets] {
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
        set iterm [lindex [$net getITerms] end]
        if {$iterm eq ""} continue
        $iterm disconnect
        $iterm connect $net
        incr rerouted
    }
    global_route -end_incremental
    puts "nets on the repaired paths routed globally again: $rerouted"
    estimate_parasitics -placement
    read_corner_spefs $eco_spef_stem
}
proc timing_figures {} {
    list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        [sta::time_sta_ui [sta::worst_slack_cmd min]]
}

# NETLIST BEFORE
# Each net's pins and each cell's master and place, to find what the repair touched.
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
}
set before_nets [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    dict set before_nets [$net getName] [net_pins $net]
}
set before_cells [dict create]
foreach inst [$block getInsts] {
    dict set before_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
}
# BUFFER CHAINS
# A round may take out links of buffer chains on failing paths (flow/lib/eco_unbuffer.tcl), off
# unless its settings turn it on. The nets that it changed are marked for the incremental global
# route by taking a pin off and putting it back, as for the repaired paths above.
set eco_unbuffered {}
set ::eco_unbuffer_nets {}
if {[info exists eco_buffer_chains] && $eco_buffer_chains} {
    source flow/lib/eco_unbuffer.tcl
    set eco_unbuffered [eco_remove_buffer_chains $eco_setup_margin $hold_margin $eco_unbuffer_sizes]
}
global_route -start_incremental
if {[llength $eco_unbuffered]} {
    foreach name [lsort -unique $::eco_unbuffer_nets] {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set iterm [lindex [$net getITerms] end]
        $iterm disconnect
        $iterm connect $net
    }
}

# FUNCTIONAL MODE
# Shift mode needs no repair of its own: its only paths beyond the functional ones are the chains
# and the scan ports, whose hold the functional hold repair covers with the same clock trees.
lassign [timing_figures] setup_before tns_before hold_before
puts [format "functional mode before: setup %.3f ns, tns %.1f ns, hold %.3f ns" $setup_before $tns_before $hold_before]
# USEFUL SKEW AND CELL MOVES
# A round may first delay the clock of registers that miss setup by making their leaf buffers
# smaller (flow/lib/eco_skew.tcl), and move logic cells that stand far off the line of a failing
# path (flow/lib/eco_move.tcl); both are off unless the round's settings turn them on.
if {[info exists eco_useful_skew] && $eco_useful_skew} {
    source flow/lib/eco_skew.tcl
    eco_useful_skew $eco_setup_margin $hold_margin $eco_skew_sizes $eco_skew_max_slew
    # replace_cell leaves the repair's parasitics state behind (EST-0104 in the repair that
    # follows); the resized leaves keep their wires, so the extraction is read again whole.
    estimate_parasitics -placement
    read_corner_spefs $eco_spef_stem
    # A net that the buffer-chain step joined keeps no extracted parasitics: its extraction ends at
    # the removed buffer.
    foreach name [lsort -unique $::eco_unbuffer_nets] {
        set net [get_nets -quiet $name]
        if {[llength $net] == 1} {
            est::estimate_parasitic_net $net
        }
    }
    sta::delays_invalid
}
# A round may move the repeater of a weak driver to its side (flow/lib/eco_unbuffer.tcl).
set eco_moved {}
if {[info exists eco_pull_repeaters] && $eco_pull_repeaters} {
    source flow/lib/eco_unbuffer.tcl
    set eco_moved [eco_pull_repeaters $eco_setup_margin $hold_margin $eco_pull_sizes $eco_pull_min_slew \
        $eco_pull_min_um $eco_pull_to_um]
}
if {[info exists eco_move_cells] && $eco_move_cells} {
    source flow/lib/eco_move.tcl
    lappend eco_moved {*}[eco_move_cells $eco_setup_margin $eco_move_min_detour $eco_move_cost_per_um $eco_move_passes]
}
# On the extracted routes, single-strength gates drive nets of up to 0.16 pF with edges of 2 ns
# (run R21), which the global-route estimate did not show. The repair works on the extracted edges
# and loads alone: with the wire length limit as well, R24's routed repair buffered 573 long
# wires that met every limit (903 buffers), and so routed the whole block again.
set_max_transition $max_data_slew [current_design]
if {$eco_electrical} {
    repair_design_both_modes -slew_margin 10 -cap_margin 10
    set macro_output_nets [buffer_macro_outputs $macro_output_buffer $macro_output_limit 0.1 eco_macro_out]
    puts "macro outputs buffered: [llength $macro_output_nets]"
}
# The repair removes no buffers: the installed repair_timing's buffer removal stopped with a
# segmentation fault on R32's revision (Resizer::stitchTrees), and flow/lib/eco_unbuffer.tcl does
# that work where a round asks for it.
if {$setup_before < $eco_setup_margin} {
    repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_pin_swap -skip_buffer_removal \
        {*}$eco_setup_args
}
if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $eco_hold_buffer_percent
}
lassign [timing_figures] setup_repaired tns_repaired hold_repaired
puts [format "functional mode after repair (estimate): setup %.3f ns, tns %.1f ns, hold %.3f ns" \
    $setup_repaired $tns_repaired $hold_repaired]

# PORT BUFFERS
# The repair can leave a port wired straight to logic again.
set port_buffers [buffer_bare_ports $port_buffer eco_port_buffer]
puts "port buffers added: $port_buffers"

# ROUTE MODE
# The detailed router keeps a net that still has wires fixed in its first passes and routes only
# the nets without. After a repair of more than a few hundred nets that was slower than routing
# anew: on R21 (2,327 cells added) the first pass left 76,854 violations, more than the first
# pass of the full route (42,148), and about 100 were left after fourteen passes and four hours.
# Above eco_incremental_nets the stage therefore takes every signal and clock wire off and routes
# the whole block again from the global routes. The count is taken before legalization: every net
# that reaches a new or resized cell, and every net that the repair left without wires.
set changed_cells {}
set changed [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_cells $name] || [lindex [dict get $before_cells $name] 0] ne [[$inst getMaster] getName]} {
        lappend changed_cells $name
        dict set changed $name 1
    }
}
foreach name $eco_moved {
    if {![dict exists $changed $name] && [$block findInst $name] ne "NULL"} {
        lappend changed_cells $name
        dict set changed $name 1
    }
}
set eco_nets [dict create]
foreach name $changed_cells {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set eco_nets [$net getName] 1
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        dict set eco_nets [$net getName] 1
    }
}
set route_mode [expr {[dict size $eco_nets] > $eco_incremental_nets ? "full" : "incremental"}]
puts "eco: [llength $changed_cells] new or resized cells, [dict size $eco_nets] nets to route: $route_mode route"

# PLACEMENT OF NEW AND RESIZED CELLS
# For an incremental route, and wherever the placement is held, every other cell is locked so that
# its wires stay valid. For a full route the legalizer may move neighbours aside: with all of them
# locked, R23's 1,427 new cells went into the sites left at 65% utilization, and the full route
# did not converge (5,381 violations after eight passes, against none after nine at first).
set lock_cells [expr {$route_mode eq "incremental" || $eco_keep_placement}]
# A resized cell that stands FIRM, such as a macro read register in its channel, may move to
# make room for its new width; it is FIRM again afterwards. In R24's 125 MHz revision five resized
# read registers overlapped their locked neighbours and legalization stopped (DPL-0033).
if {$lock_cells} {
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $changed $name] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        } elseif {[dict exists $changed $name] && [$inst getPlacementStatus] eq "FIRM"
                && ![[$inst getMaster] isBlock]} {
            $inst setPlacementStatus PLACED
        }
    }
}
detailed_placement
if {$lock_cells} {
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before_cells $name]} {
            $inst setPlacementStatus [lindex [dict get $before_cells $name] 3]
        }
    }
}
check_placement -verbose
connect_supplies

# TOUCHED NETS
# A net whose pins changed, or that reaches a new, resized or moved cell, loses its wires and is
# routed again. For a full route the other wires go after the global route, which keeps their
# guides.
set touched 0
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_cells $name] && [lrange [dict get $before_cells $name] 1 2] ne [$inst getLocation]} {
        incr moved
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} continue
    set name [$net getName]
    set redo [expr {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]}]
    if {!$redo} {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set before [dict get $before_cells [$inst getName]]
            if {[lindex $before 0] ne [[$inst getMaster] getName] || [lrange $before 1 2] ne [$inst getLocation]} {
                set redo 1
                break
            }
        }
    }
    if {$redo} {
        odb::dbWire_destroy [$net getWire]
        incr touched
    }
}
set added [expr {[llength [$block getInsts]] - [dict size $before_cells]}]
puts "eco: $added cells added, $moved cells moved, $touched routed nets lose their wires ($route_mode route)"
set touched [dict size $eco_nets]
global_route -end_incremental -congestion_report_file $report_dir/${eco_name}_congestion.rpt
if {$route_mode eq "full"} {
    set cleared 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
    }
    puts "eco: full route, $cleared more routed nets lose their wires"
}

# DETAILED ROUTE
set drc_report $report_dir/${eco_name}_drc.rpt
set route_args [list -output_drc $drc_report -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_args
set round 0
while {[check_antennas -report_file $report_dir/${eco_name}_antennas.txt] && $round < $antenna_rounds} {
    repair_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_ratio_margin
    connect_supplies
    detailed_route {*}$route_args
    incr round
}
set markers [reroute_marker_nets $drc_report $route_args $marker_rounds]
set antennas [check_antennas -report_file $report_dir/${eco_name}_antennas.txt]
set routed [design_is_routed -verbose]

# REPORTS
set fd [open $report_dir/${eco_name}_timing.txt w]
puts $fd [format "functional mode before: setup %.3f ns, tns %.1f ns, hold %.3f ns" $setup_before $tns_before $hold_before]
puts $fd [format "functional mode after repair, estimated on the changed nets: setup %.3f ns, tns %.1f ns, hold %.3f ns" \
    $setup_repaired $tns_repaired $hold_repaired]
puts $fd "[llength $changed_cells] new or resized cells, $added cells added, [llength $eco_unbuffered] buffers taken out, $port_buffers port buffers, $touched nets routed again"
puts $fd "detailed route ($route_mode): $markers markers, $antennas antenna violations after $round antenna rounds, routed $routed"
close $fd
if {$markers || $antennas || !$routed} {
    write_db $build_dir/${eco_name}_failed.odb
    error "eco route left $markers markers and $antennas antenna violations, routed $routed"
}

write_stage $eco_output
