source flow/lib/load.tcl
source flow/$design/clock.tcl
load_stage $build_dir/3_repair.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock [lindex $clock_layers 0]-[lindex $clock_layers end]
foreach cell $dont_use_cells {
    set_dont_use [get_lib_cells */$cell]
}
set_wire_rc -clock -layers $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc add_buffer {name master x y input} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create [ord::get_db_block] ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    return $output
}

proc loads {net} {
    return [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc driver_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# The clock input of a buffer or a clock gate
proc input_net {inst} {
    if {[[$inst getMaster] getName] eq $::clock_gate_cell} {
        return [[$inst findITerm CLK] getNet]
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# MACRO CLOCK PINS
# The tree builder gives macros a tree of their own, clocked apart from their capture flops, so their
# clock pins are taken off here and hung on the register tree once it is built.
set clock_net [[$block findBTerm $core_clock] getNet]
$clock_net setSigType CLOCK
set macro_pins {}
foreach iterm [loads $clock_net] {
    if {[[[$iterm getInst] getMaster] isBlock] && [[$iterm getMTerm] getName] in $macro_clock_pins} {
        lappend macro_pins $iterm
        $iterm disconnect
    }
}
puts "[llength $macro_pins] macro clock pins taken off $core_clock"

# TAP
# The trunk ends at the centre of the box around the registers of the core clock, gated ones included.
set xs {}
set ys {}
foreach cell [all_registers -clock [get_clocks $core_clock] -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock]} continue
    lassign [centre [$inst getBBox]] x y
    lappend xs $x
    lappend ys $y
}
set tap_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
set tap_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]

# TRUNK
# Buffers at equal steps on the line from the clock pin to the tap. The first one sits at the pin,
# so that the port drives no long wire, and the last one drives the roots of the branches.
set sinks [loads $clock_net]
lassign [centre [[lindex [[$block findBTerm $core_clock] getBPins] 0] getBBox]] start_x start_y
set start_y [expr {max($start_y, [[$block getCoreArea] yMin])}]
set length [expr {abs($tap_x - $start_x) + abs($tap_y - $start_y)}]
set steps [expr {max(1, int(ceil($length / ($trunk_spacing * $dbu))))}]
set net $clock_net
set trunk_nets {}
for {set step 0} {$step <= $steps} {incr step} {
    set x [expr {$start_x + double($tap_x - $start_x) * $step / $steps}]
    set y [expr {$start_y + double($tap_y - $start_y) * $step / $steps}]
    set net [add_buffer ${core_clock}_trunk_$step $trunk_buffer $x $y $net]
    lappend trunk_nets $net
}
set tap_net [lindex $trunk_nets end]
set trunk_nets [lrange $trunk_nets 0 end-1]
puts [format "trunk of %d buffers over %.0f um to the tap at (%.0f, %.0f) um" \
    [expr {$steps + 1}] [expr {$length / $dbu}] [expr {$tap_x / $dbu}] [expr {$tap_y / $dbu}]]

# BRANCHES
# The tap drives the root of the register tree and every clock gate. The gates move to the tap, so that
# each gated tree grows from the same point as the register tree.
set register_net [add_buffer ${core_clock}_regs_root $cts_root_buffer $tap_x $tap_y $tap_net]
set gate_nets {}
foreach iterm $sinks {
    $iterm disconnect
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $clock_gate_cell} {
        $iterm connect $tap_net
        $inst setLocation [expr {round($tap_x)}] [expr {round($tap_y)}]
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
                lappend gate_nets [$output getNet]
            }
        }
    } else {
        $iterm connect $register_net
    }
}
puts "[llength [loads $register_net]] registers on the register root, [llength $gate_nets] clock gates at the tap"

# APB CLOCK ROOT AT THE PIN
# The pin drives one buffer that stands at the pin, inside the core, so that the chip's clock driver
# sees one gate's input and the block owns the slew of its tree. Without it the port drove 2.06 mm
# of wire to the tree's root near the centre, 0.26 pF at the slow corner (release 1.0). The pin is
# found from the port's own shape, as the core clock's trunk is.
proc buffer_at_pin {port master} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    $net setSigType CLOCK
    set sinks [loads $net]
    lassign [centre [[lindex [$bterm getBPins] 0] getBBox]] x y
    set core [$block getCoreArea]
    set width [[[ord::get_db] findMaster $master] getWidth]
    set height [[[ord::get_db] findMaster $master] getHeight]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - $height)}]
    set output [add_buffer ${port}_pin_buffer $master $x $y $net]
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $output
    }
    puts [format "%s: a %s at the pin, (%.1f, %.1f) um, drives its %d sinks" $port $master \
        [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}] [llength $sinks]]
    return $output
}
set apb_net [buffer_at_pin $apb_clock $trunk_buffer]
set apb_pin_buffer [$block findInst ${apb_clock}_pin_buffer]
set apb_pin_location [$apb_pin_buffer getLocation]

# TREES
estimate_parasitics -placement
clock_tree_synthesis -clk_nets [lmap net [list $register_net {*}$gate_nets $apb_net] { $net getName }] \
    -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance \
    -apply_ndr none -repair_clock_nets

# The tree builder moves the driver of a root net to the tree's centre (run R32: the APB clock's pin
# buffer went 2 mm into the core), so the pin buffer goes back to its pin.
$apb_pin_buffer setLocation {*}$apb_pin_location

# LEAVES AWAY FROM THEIR SINKS
# On the sparse pclk tree the builder left leaf buffers at their branch point, up to 750 um from
# their registers (run R21), and those leaf wires broke the clock slew limit at typ. A leaf buffer
# more than the limit below from the centre of its sinks moves to that centre; its input wire
# takes the distance instead, with a single load.
proc move_leaves {} {
    global dbu leaf_move_distance
    set block [ord::get_db_block]
    set leaf_moves 0
    foreach inst [$block getInsts] {
        set output [driver_net $inst]
        if {![string match clkbuf_* [$inst getName]] || $output eq "NULL"} continue
        set sinks [loads $output]
        if {![llength $sinks] || [llength [lsearch -all -inline -glob [lmap iterm $sinks { [$iterm getInst] getName }] clkbuf_*]]} continue
        set x 0.0
        set y 0.0
        foreach iterm $sinks {
            set box [[$iterm getInst] getBBox]
            set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $sinks]}]
            set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $sinks]}]
        }
        set box [$inst getBBox]
        set distance [expr {(abs($x - ([$box xMin] + [$box xMax]) / 2.0) + abs($y - ([$box yMin] + [$box yMax]) / 2.0)) / $dbu}]
        if {$distance > $leaf_move_distance} {
            $inst setLocation [expr {round($x)}] [expr {round($y)}]
            incr leaf_moves
        }
    }
    return $leaf_moves
}
puts "[move_leaves] leaf buffers moved to their sinks"

# SINKS AWAY FROM THEIR LEAF
# Even then a leaf can keep a register far from the others (run R23: a pclk flop 1,000 um from its
# leaf buffer, 229 ps of clock slew at typ). Such a sink moves to the nearest leaf of the same tree
# root that is under the fanout limit, if that leaf is at most half as far.
proc tree_root {inst} {
    while {[string match clkbuf_* [$inst getName]]} {
        set net [input_net $inst]
        set inst [driver $net]
        if {$inst eq "NULL"} {
            return [$net getName]
        }
    }
    return [$inst getName]
}
proc distance_um {iterm inst} {
    global dbu
    set a [[$iterm getInst] getBBox]
    set b [$inst getBBox]
    expr {(abs([$a xMin] + [$a xMax] - [$b xMin] - [$b xMax]) + abs([$a yMin] + [$a yMax] - [$b yMin] - [$b yMax])) / 2.0 / $dbu}
}
set leaves {}
foreach inst [$block getInsts] {
    set output [driver_net $inst]
    if {![string match clkbuf_* [$inst getName]] || $output eq "NULL"} continue
    set sinks [loads $output]
    if {![llength $sinks] || [llength [lsearch -all -inline -glob [lmap iterm $sinks { [$iterm getInst] getName }] clkbuf_*]]} continue
    lappend leaves [list $inst $output [tree_root $inst]]
}
set sink_moves 0
foreach leaf $leaves {
    lassign $leaf inst output root
    foreach iterm [loads $output] {
        set distance [distance_um $iterm $inst]
        if {$distance <= 2 * $leaf_move_distance} continue
        set best NULL
        set best_distance [expr {$distance / 2.0}]
        foreach other $leaves {
            lassign $other other_inst other_output other_root
            if {$other_inst eq $inst || $other_root ne $root || [llength [loads $other_output]] >= $clock_fanout} continue
            set other_distance [distance_um $iterm $other_inst]
            if {$other_distance < $best_distance} {
                set best $other_output
                set best_distance $other_distance
            }
        }
        if {$best ne "NULL"} {
            puts [format "sink %s moves from %s (%.0f um) to %s (%.0f um)" [[$iterm getInst] getName] [$output getName] \
                $distance [$best getName] $best_distance]
            $iterm disconnect
            $iterm connect $best
            incr sink_moves
        }
    }
}
puts "$sink_moves sinks moved to a nearer leaf"
puts "[move_leaves] leaf buffers moved again"


# BRANCH BALANCE
# The builder balances no tree against another, and a gated tree starts a gate's delay late. Pad buffers
# go in front of the faster branches until each branch's mean register arrival is within half a pad of the
# slowest one. Arrivals are taken late, which is the slow corner.
set_propagated_clock [all_clocks]

proc branch_means {tap_net} {
    estimate_parasitics -placement
    set sums {}
    set counts {}
    foreach pin [all_registers -clock [get_clocks $::core_clock] -clock_pins] {
        set net [[sta::sta_to_db_pin $pin] getNet]
        while {$net ne $tap_net} {
            set inst [driver $net]
            set net [input_net $inst]
        }
        set root [$inst getName]
        if {![dict exists $sums $root]} {
            dict set sums $root 0.0
        }
        dict incr counts $root
        dict set sums $root [expr {[dict get $sums $root] + [get_property $pin arrival_max_rise]}]
    }
    return [dict map {root sum} $sums { expr {$sum / [dict get $counts $root]} }]
}

set tap_buffer [driver $tap_net]
set pad_delay [expr {[get_property [get_pins [$tap_buffer getName]/X] arrival_max_rise] \
    - [get_property [get_pins [$tap_buffer getName]/A] arrival_max_rise]}]
set pads 0
for {set round 0} {$round < 4} {incr round} {
    set means [branch_means $tap_net]
    set slowest [tcl::mathfunc::max {*}[dict values $means]]
    puts "branch means: [dict map {root mean} $means { format %.3f $mean }]"
    set added 0
    dict for {root mean} $means {
        set count [expr {round(($slowest - $mean) / $pad_delay)}]
        set inst [$block findInst $root]
        for {set pad 0} {$pad < $count} {incr pad} {
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] eq $tap_net} {
                    $iterm disconnect
                    $iterm connect [add_buffer ${core_clock}_pad_$pads $pad_buffer $tap_x $tap_y $tap_net]
                }
            }
            set inst [$block findInst ${core_clock}_pad_$pads]
            incr pads
            incr added
        }
    }
    if {!$added} break
}
puts "$pads pad buffers, [format %.3f $pad_delay] ns each"

# MACRO HOOKUP
# Each macro gets a buffer of its own beside its clock pins, on the net that feeds the capture flops' leaf
# buffer nearest to the pins, so that it is clocked with them. An early macro moves up a level, past full
# nets, until it arrives no later than the earliest of its capture flops.
set clock_pins {}
foreach pin [all_registers -clock_pins] {
    dict set clock_pins [[[sta::sta_to_db_pin $pin] getInst] getName] $pin
}
set macros {}
foreach iterm $macro_pins {
    dict lappend macros [[$iterm getInst] getName] $iterm
}
set roots [list $register_net {*}$gate_nets]
set hookups {}
dict for {name pins} $macros {
    set macro [$block findInst $name]
    lassign [centre [[lindex $pins 0] getBBox]] pin_x pin_y
    set captures {}
    set leaves {}
    foreach end [get_fanout -from [get_pins $name/*DOUT*] -flat -endpoints_only] {
        set flop [[[sta::sta_to_db_pin $end] getInst] getName]
        if {[dict exists $clock_pins $flop] && ![dict exists $captures $flop]} {
            set pin [dict get $clock_pins $flop]
            dict set captures $flop $pin
            set leaf [driver [[sta::sta_to_db_pin $pin] getNet]]
            lassign [centre [$leaf getBBox]] x y
            dict set leaves [$leaf getName] [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        }
    }
    set feed NULL
    foreach {leaf distance} [lsort -real -stride 2 -index 1 $leaves] {
        set feed [input_net [$block findInst $leaf]]
        if {[llength [loads $feed]] < $clock_fanout} break
        set feed NULL
    }
    if {$feed eq "NULL"} {
        error "$name: no leaf of its [dict size $captures] capture flops has room for the macro's clock buffer"
    }
    set master [[[$block findInst $leaf] getMaster] getName]
    # The buffer stands in the channel beside the clock pins. Below the macro, its wire up the
    # channel slowed the clock edge at the pins so far that the macro's hold time rose from 0.19 to
    # 0.76 ns at the fast corner on the routed estimate (run R19).
    lassign [centre [$macro getBBox]] macro_x
    set side [expr {$pin_x > $macro_x ? 1 : -1}]
    set net [add_buffer ${name}_clock $master [expr {$pin_x + $side * ($macro_halo + 5.0) * $dbu}] $pin_y $feed]
    foreach iterm $pins {
        $iterm connect $net
    }
    dict set hookups $name [list [$block findInst ${name}_clock] [dict values $captures] \
        [expr {[[$macro getMaster] getName] in $early_macros}]]
}

for {set round 0} {$round <= 3} {incr round} {
    estimate_parasitics -placement
    set moved 0
    dict for {name hookup} $hookups {
        lassign $hookup buffer captures early
        set arrival [get_property [get_pins $name/[[[lindex [dict get $macros $name] 0] getMTerm] getName]] arrival_max_rise]
        set times [lmap pin $captures { get_property $pin arrival_max_rise }]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set earliest [tcl::mathfunc::min {*}$times]
        set feed [[$buffer findITerm A] getNet]
        puts [format "%s: %.3f ns, capture flops %.3f to %.3f (mean %.3f), on %s" $name $arrival $earliest \
            [tcl::mathfunc::max {*}$times] $mean [$feed getName]]
        if {!$early || $arrival <= $earliest || $round == 3 || $feed in $roots} continue
        set upper [input_net [driver $feed]]
        while {$upper ni $roots && [llength [loads $upper]] >= $clock_fanout} {
            set upper [input_net [driver $upper]]
        }
        if {[llength [loads $upper]] >= $clock_fanout} continue
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $upper
        incr moved
    }
    if {!$moved} break
}

# TRUNK RULE
set layer_range [lindex $clock_layers 0]:[lindex $clock_layers end]
create_ndr -name clock_trunk -width [list $layer_range $trunk_rule_width] -spacing [list $layer_range $trunk_rule_spacing]
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}

# DETAILED PLACEMENT
set_placement_padding -global -left 0 -right 0
detailed_placement
check_placement -verbose

# Port budgets count from the mean clock arrival, which exists only once the tree is built,
# so the constraints are read again before timing is repaired.
set ::clock_tree_built 1
read_constraints $sdc_file
estimate_parasitics -placement
file delete $report_dir/cts_skew.txt $report_dir/cts_latency.txt
foreach corner [dict keys $corner_libs] {
    report_clock_skew -scenes $corner >> $report_dir/cts_skew.txt
    report_clock_latency -scenes $corner >> $report_dir/cts_latency.txt
}

# TIMING REPAIR
repair_design_both_modes -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
set chain_buffers [rebuffer_chain_members]
puts "rebuffer chain members: [llength $chain_buffers]"
if {[llength $chain_buffers]} {
    remove_buffers {*}$chain_buffers
    estimate_parasitics -placement
    repair_design_both_modes -max_wire_length $max_wire_length -slew_margin 10 -cap_margin 10
    estimate_parasitics -placement
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffering
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
connect_supplies

# REPORTS
report_stage_timing cts

write_stage $build_dir/4_cts.odb
