# OPEN NETS
# A net that the router left open is extracted in pieces, so its driver is only partly annotated
# with parasitics. Run R26's second routed-repair round left the clock trunk net clk_trunk_4_net
# so, and neither the router nor the flow reported it in that stage; sign-off S11 did. This
# reads the annotation report of the loaded corner SPEFs and returns the partly annotated
# drivers, each with its loads. An unreadable report is an error.
proc partly_annotated_drivers {report} {
    report_parasitic_annotation -report_unannotated > $report
    set fd [open $report]
    set lines [split [read $fd] \n]
    close $fd
    set count ""
    set names {}
    set inside 0
    foreach line $lines {
        if {[regexp {^Found ([0-9]+) partially unannotated drivers} $line -> count]} {
            set inside 1
            continue
        }
        if {$inside} {
            if {[regexp {^Found } $line]} {
                set inside 0
            } elseif {[regexp {^ (\S+)$} $line -> driver]} {
                lappend names $driver
            }
        }
    }
    if {$count eq ""} {
        error "no count of partially unannotated drivers in $report"
    }
    if {[llength $names] != $count} {
        error "$report counts $count partially unannotated drivers and lists [llength $names]"
    }
    return $names
}
