source flow/lib/handoff.tcl
set mode $::env(HANDOFF_MODE)
set written $handoff_dir/$design.$mode.sdc
set figures_file $check_dir/sdc_$mode.txt
load_block

# TIMING FIGURES
# Compared between the two readings, so an endpoint count rides along with the slacks.
proc timing_figures {} {
    return [list \
        setup [format %.4f [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
        tns [format %.4f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] \
        hold [format %.4f [sta::time_sta_ui [sta::worst_slack_cmd min]]] \
        endpoints [llength [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.5]]]
}

# PORT SLACK
# The worst setup and hold slack of each port group over the three corners, as signed off.
set port_groups {
    strobe     in  {step_strobe}
    solver_in  in  {sv_valid sv_chan[*] sv_alpha[*] sv_beta[*]}
    solver_out out {inj_valid inj_chan[*] inj_alpha[*] inj_beta[*]}
    probe      out {probe_data[*]}
    apb_in     in  {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}
    apb_out    out {apb_prdata[*] apb_pready apb_pslverr}
    scan_in    in  {scan_en scan_mode scan_in[*]}
    scan_out   out {scan_out[*]}
    reset      in  {rst_n presetn}
}

proc write_port_slack {file} {
    global port_groups
    set fd [open $file w]
    puts $fd [format "%-10s %-3s %5s %9s %9s" group dir ports setup_ns hold_ns]
    foreach {group direction patterns} $port_groups {
        set ports [get_ports $patterns]
        set slacks {}
        foreach side {max min} {
            set option [expr {$direction eq "in" ? "-from" : "-to"}]
            set worst {}
            foreach end [find_timing_paths $option $ports -path_delay $side -group_path_count 1] {
                if {![$end is_unconstrained]} {
                    lappend worst [sta::time_sta_ui [$end slack]]
                }
            }
            if {[llength $worst]} {
                lappend slacks [format %.3f [tcl::mathfunc::min {*}$worst]]
            } else {
                lappend slacks -
            }
        }
        puts $fd [format "%-10s %-3s %5d %9s %9s" $group $direction [llength $ports] {*}$slacks]
    }
    close $fd
}

# CONSTRAINTS AS THE CHIP READS THEM
# The mode's SDC is read with the sign-off corners and their parasitics, because its port
# budgets refer to the register clock pin nearest the mean clock arrival at every corner. It is
# written back with every variable and query resolved to numbers and names.
if {![info exists ::env(HANDOFF_REREAD)]} {
    source constraints/$design.$mode.sdc
    read_block_spefs
    write_sdc -no_timestamp $written
    set fd [open $figures_file w]
    puts $fd [timing_figures]
    close $fd
    write_port_slack $handoff_dir/${design}_port_slack.$mode.txt
    puts "wrote $written"
    exit
}

# SECOND READING
# The written SDC alone must time the block exactly as the source did.
read_sdc $written
read_block_spefs
set fd [open $figures_file]
set expected [string trim [read $fd]]
close $fd
set found [timing_figures]
puts "$mode, source SDC: $expected"
puts "$mode, written SDC: $found"
if {$found ne $expected} {
    error "$written times the block otherwise than constraints/$design.$mode.sdc"
}
