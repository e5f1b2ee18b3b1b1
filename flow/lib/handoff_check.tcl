source flow/lib/handoff.tcl
if {[llength $corners] != 1} {
    error "a timing view is checked at one corner, not '$corners'"
}
set corner [lindex $corners 0]
set corner_name [dict get $corner_names $corner]

# VIEWS IN A ONE-INSTANCE TOP
# The timing view is read with the abstract, as the chip reads them, and timed from clock edges
# at the block's clock pins, with the output load of the block's SDC and no input delay, so that
# its arcs show as they are. The clocks are propagated as in the chip after its tree. With ideal
# clocks OpenSTA takes the view's clock tree path off the clock-to-output arcs (2.2 ns at slow)
# but leaves the setup and hold arcs as they are.
read_lef $tech_lef
read_lef $handoff_dir/$design.lef
read_liberty $handoff_dir/${design}_$corner_name.lib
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
    set_load 0.020 [get_ports $port]
}
set view [port_figures]

# COMPARISON
# The block's figures come from handoff_timing.tcl at the same corner, with the SDC's derates as
# signed off and without them. A view carries no derate, so it is held to the second: it may be
# pessimistic by up to 50 ps and optimistic by 5 ps at most. Its output tables are indexed by the
# total load, the pin's own wire included, where the block sees that wire's resistance. The view
# has one clock-to-output table per output, so its early figure is listed but not held.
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
set report $check_dir/liberty_check_$corner_name.txt
set fd [open $report w]
puts $fd [join $lines \n]
close $fd
puts [join $lines \n]
if {[llength $failures]} {
    error "the $corner_name view is off the block by more than allowed: [join $failures {, }]"
}
puts "wrote $report"
