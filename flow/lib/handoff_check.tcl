source flow/lib/handoff.tcl
source flow/lib/handoff_arrivals.tcl
if {[llength $corners] != 1} {
    error "a timing view is checked at one corner, not '$corners'"
}
set corner [lindex $corners 0]
set corner_name [dict get $corner_names $corner]

# HANDOFF_VIEW_DIR names another folder with a view to check, and the reports go to its check/.
set view_dir [expr {[info exists ::env(HANDOFF_VIEW_DIR)] ? $::env(HANDOFF_VIEW_DIR) : $handoff_dir}]
set report_dir $view_dir/check
file mkdir $report_dir

# VIEWS IN A ONE-INSTANCE TOP
# The timing view is read with the abstract, as the chip reads them, and timed from clock edges
# at the block's clock pins, with the output load of the block's SDC and no input delay, so that
# its arcs show as they are. The clocks are propagated as in the chip after its tree. With ideal
# clocks OpenSTA takes the view's clock tree path off the clock-to-output arcs (2.2 ns at slow)
# but leaves the setup and hold arcs as they are.
read_lef $tech_lef
read_lef $handoff_dir/$design.lef
read_liberty $view_dir/${design}_$corner_name.lib
read_verilog $check_dir/${design}_wrapper.v
link_design ${design}_wrapper
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_propagated_clock [all_clocks]
dict for {port clock} $compared_inputs {
    set_input_delay 0.0 -clock $clock [get_ports $port]
}
dict for {port clock} $compared_outputs {
    set_output_delay 0.0 -clock $clock [get_ports $port]
}
set_load 0.020 [all_outputs]
set view [port_figures]
set view_outputs [earliest_arrivals]

# COMPARISON OF THE SAMPLED PATHS
# The block's figures come from handoff_timing.tcl at the same corner, with the SDC's derates as
# signed off and without them. A view carries no derate, so it is held to the second: it may be
# pessimistic by up to 50 ps and optimistic by 5 ps at most. Its output tables are indexed by the
# total load, the pin's own wire included, where the block sees that wire's resistance. The early
# figures of these outputs are held below, with every other output.
set optimism 0.005
set pessimism 0.050
set fd [open $check_dir/block_ports_$corner.txt]
set block [split [string trim [read $fd]] \n]
close $fd
set lines [list [format "%-16s %-6s %10s %10s %10s %8s" port figure signed_off no_derate view difference]]
set failures {}
foreach row $block {
    lassign $row port figure signed_off without_derates
    set value [dict get $view $port $figure]
    set difference [expr {$value - $without_derates}]
    lappend lines [format "%-16s %-6s %10.3f %10.3f %10.3f %8.3f" $port $figure $signed_off $without_derates $value $difference]
    if {$figure ne "early" && ($difference < -$optimism || $difference > $pessimism)} {
        lappend failures "$port $figure"
    }
}
set report $report_dir/liberty_check_$corner_name.txt
set fd [open $report w]
puts $fd [join $lines \n]
close $fd
puts [join $lines \n]
puts "wrote $report"

# EARLIEST ARRIVAL AT EVERY OUTPUT
# Each output transition after each launching clock edge must reach the port in the view no later
# than 1 ps after the block's own earliest path without derates, at the SDC's output load.
set early_optimism 0.001
set fd [open $check_dir/block_outputs_$corner.txt]
set block [split [string trim [read $fd]] \n]
close $fd
if {![llength $block]} {
    error "no output arrivals of the block at $corner_name"
}
set lines [list [format "%-16s %-5s %-10s %10s %10s %10s %8s" port clock transition signed_off no_derate view difference]]
set worst {}
foreach row $block {
    lassign $row port clock rf signed_off without_derates
    if {![dict exists $view_outputs $port $clock $rf]} {
        lappend lines [format "%-16s %-5s %-10s %10.4f %10.4f %10s %8s" $port $clock $rf $signed_off $without_derates none -]
        puts "FAIL $port $clock $rf early: no path in the view"
        lappend failures "$port $clock $rf early"
        continue
    }
    set value [dict get $view_outputs $port $clock $rf]
    set difference [expr {$value - $without_derates}]
    lappend lines [format "%-16s %-5s %-10s %10.4f %10.4f %10.4f %8.4f" $port $clock $rf $signed_off $without_derates $value $difference]
    if {![llength $worst] || $difference > [lindex $worst 0]} {
        set worst [list $difference "$port $clock $rf"]
    }
    if {$difference > $early_optimism} {
        puts [format "FAIL %s %s %s early: view %.4f ns, block %.4f ns, %.1f ps late" \
            $port $clock $rf $value $without_derates [expr {$difference * 1000.0}]]
        lappend failures "$port $clock $rf early"
    }
}
set report $report_dir/earliest_outputs_$corner_name.txt
set fd [open $report w]
puts $fd [join $lines \n]
close $fd
puts [format "%d output transitions, worst view against block %+.1f ps (%s)" \
    [llength $block] [expr {[lindex $worst 0] * 1000.0}] [lindex $worst 1]]
puts "wrote $report"

if {[llength $failures]} {
    error "the $corner_name view is off the block by more than allowed: [join $failures {, }]"
}
